#include "osrad_model.h"

#include <errno.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

static char location[4200];

_Noreturn static void fail(const char *format, ...)
{
    va_list args;

    va_start(args, format);
    fprintf(stderr, "osrad_model: %s", location);
    vfprintf(stderr, format, args);
    fprintf(stderr, "\n");
    va_end(args);
    exit(1);
}

/* xorshift32 */
static uint32_t rng_state;

static void rng_seed(uint32_t seed)
{
    rng_state = seed != 0 ? seed : 1;
}

static uint32_t rng_next(void)
{
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
}

static int64_t rng_range(int64_t lo, int64_t hi)
{
    uint64_t span = (uint64_t)(hi - lo) + 1;
    uint64_t v = ((uint64_t)rng_next() << 32) | rng_next();

    return lo + (int64_t)(v % span);
}

static long parse_number(const char *text, long lo, long hi, const char *what)
{
    char *end;
    long v;

    errno = 0;
    v = strtol(text, &end, 0);
    if (errno != 0 || *end != '\0' || end == text || v < lo || v > hi)
        fail("%s '%s' is not a number in %ld..%ld", what, text, lo, hi);
    return v;
}

static FILE *open_output(const char *dir, const char *name, const char *suffix)
{
    char path[4096];
    FILE *f;

    snprintf(path, sizeof path, "%s%s%s%s", dir, name[0] != '\0' ? "/" : "", name, suffix);
    f = fopen(path, "w");
    if (f == NULL)
        fail("cannot write %s: %s", path, strerror(errno));
    return f;
}

static void close_output(FILE *f)
{
    if (ferror(f) || fclose(f) != 0)
        fail("write error: %s", strerror(errno));
}

static void make_directory(const char *dir)
{
    if (mkdir(dir, 0777) != 0 && errno != EEXIST)
        fail("cannot create %s: %s", dir, strerror(errno));
}

/* images */
static uint32_t isqrt32(uint32_t v)
{
    uint32_t r = 0;

    while ((r + 1) * (r + 1) <= v)
        r++;
    return r;
}

static int speckle_component(void)
{
    uint32_t v = rng_next();

    return (int)((v & 0xff) + ((v >> 8) & 0xff) + ((v >> 16) & 0xff) + (v >> 24)) - 510;
}

static uint16_t phantom_sample(int y, int x, int H, int W)
{
    int64_t level = 3000;
    int64_t cy = H / 2;
    int64_t cx = W / 2;
    int64_t ry = 3 * H / 8 > 0 ? 3 * H / 8 : 1;
    int64_t rx = 3 * W / 8 > 0 ? 3 * W / 8 : 1;
    int64_t d = (y - cy) * (y - cy) * rx * rx + (x - cx) * (x - cx) * ry * ry;
    int64_t R = ry * ry * rx * rx;

    if (x < W / 8)
        level = 9000;
    if (y >= 3 * H / 4)
        level += 2000;
    if ((int64_t)x * H + (int64_t)y * W >= 3 * (int64_t)W * H / 2)
        level = 1500;
    if (100 * d < 49 * R)
        level = 800;
    else if (d <= R)
        level = 30000;

    int g1 = speckle_component();
    int g2 = speckle_component();
    int64_t v = level * isqrt32((uint32_t)(g1 * g1 + g2 * g2)) / 185;

    return (uint16_t)(v > 65535 ? 65535 : v);
}

static uint16_t *make_image(const char *kind, int H, int W, uint32_t seed)
{
    uint16_t *image = malloc((size_t)H * W * sizeof *image);
    int constant = strncmp(kind, "constant:", 9) == 0;
    int checker = strncmp(kind, "checker:", 8) == 0;
    long value = constant ? parse_number(kind + 9, 0, 65535, "constant value") : 0;
    long size = checker ? parse_number(kind + 8, 1, 512, "checker size") : 1;

    if (image == NULL)
        fail("out of memory");
    if (!constant && !checker && strcmp(kind, "phantom") != 0 && strcmp(kind, "random") != 0
        && strcmp(kind, "ramp") != 0)
        fail("unknown image kind '%s'", kind);

    rng_seed(seed);
    for (int y = 0; y < H; y++) {
        for (int x = 0; x < W; x++) {
            int64_t v = value;

            if (checker)
                v = ((y / size + x / size) & 1) ? 65535 : 0;
            else if (strcmp(kind, "phantom") == 0)
                v = phantom_sample(y, x, H, W);
            else if (strcmp(kind, "random") == 0)
                v = rng_next() >> 16;
            else if (strcmp(kind, "ramp") == 0)
                v = ((int64_t)x * (H - 1) + (int64_t)y * (W - 1)) * 65535 / (2 * (int64_t)(W - 1) * (H - 1));
            image[y * W + x] = (uint16_t)v;
        }
    }
    return image;
}

static void write_frame(FILE *f, const uint16_t *frame, int count)
{
    for (int i = 0; i < count; i++)
        fprintf(f, "%04x\n", frame[i]);
    close_output(f);
}

/* case sub-command */
static const struct {
    const char *name;
    long lo;
    long hi;
} case_fields[14] = {
    {"name", 0, 0}, {"kind", 0, 0}, {"beams", 4, 256}, {"samples", 16, 512}, {"seed", 0, 0xffffffffL},
    {"T0", 0, 255}, {"Q0", 0, 65535}, {"T1", 0, 255}, {"Q1", 0, 65535}, {"Cc", 0, 255},
    {"y0", 0, 255}, {"y1", 0, 255}, {"x0", 0, 511}, {"x1", 0, 511},
};

/* a B case sets EDGE_REPLICATE, and runs on revision B unless the command names the hardware */
static void run_case(char **field, const char *outdir, int hardware)
{
    long v[14];

    for (int i = 2; i < 14; i++)
        v[i] = parse_number(field[i], case_fields[i].lo, case_fields[i].hi, case_fields[i].name);
    if (strcmp(field[14], "A") != 0 && strcmp(field[14], "B") != 0)
        fail("revision '%s' is neither A nor B", field[14]);

    int H = (int)v[2];
    int W = (int)v[3];
    int case_b = field[14][0] == 'B';
    enum osrad_revision revision = hardware >= 0 ? (enum osrad_revision)hardware
                                   : case_b ? OSRAD_REVISION_B : OSRAD_REVISION_A;
    struct osrad_stage_config cfg0 = {H, W, (int)v[5], (int)v[6], (int)v[9],
                                      {(int)v[10], (int)v[11], (int)v[12], (int)v[13]}, 0, 0};

    osrad_configure(&cfg0, revision, osrad_geometry_word(H, W, case_b));

    struct osrad_stage_config cfg1 = cfg0;
    uint16_t *in = make_image(field[1], H, W, (uint32_t)v[4]);
    uint16_t *out0 = malloc((size_t)H * W * sizeof *out0);
    uint16_t *out1 = malloc((size_t)H * W * sizeof *out1);
    struct osrad_stats stats0, stats1;

    if (out0 == NULL || out1 == NULL)
        fail("out of memory");
    cfg1.T = (int)v[7];
    cfg1.Qv = (int)v[8];
    osrad_cascade(&cfg0, &cfg1, in, out0, out1, &stats0, &stats1);

    write_frame(open_output(outdir, field[0], ".in.hex"), in, H * W);
    write_frame(open_output(outdir, field[0], ".out0.hex"), out0, H * W);
    write_frame(open_output(outdir, field[0], ".out1.hex"), out1, H * W);

    FILE *f = open_output(outdir, field[0], ".stats");

    fprintf(f, "%09llx\n%013llx\n", (unsigned long long)stats0.sum, (unsigned long long)stats0.squares);
    fprintf(f, "%09llx\n%013llx\n", (unsigned long long)stats1.sum, (unsigned long long)stats1.squares);
    close_output(f);
    free(in);
    free(out0);
    free(out1);
}

static int command_case(const char *file, const char *outdir, int hardware)
{
    enum { MAX_CASES = 1000 };
    static char names[MAX_CASES][64];
    FILE *f = fopen(file, "r");
    char line[1024];
    int line_number = 0;
    int count = 0;

    if (f == NULL)
        fail("cannot read %s: %s", file, strerror(errno));
    make_directory(outdir);
    while (fgets(line, sizeof line, f) != NULL) {
        char *field[16];
        int n = 0;
        char *hash = strchr(line, '#');

        line_number++;
        snprintf(location, sizeof location, "%s:%d: ", file, line_number);
        if (strchr(line, '\n') == NULL && !feof(f))
            fail("line too long");
        if (hash != NULL)
            *hash = '\0';
        for (char *token = strtok(line, " \t\r\n"); token != NULL; token = strtok(NULL, " \t\r\n")) {
            if (n == 16)
                fail("more than 15 fields");
            field[n++] = token;
        }
        if (n == 0)
            continue;
        if (n != 15)
            fail("%d fields, expected 15", n);
        size_t length = strlen(field[0]);

        if (length >= 64 || strspn(field[0], "abcdefghijklmnopqrstuvwxyz0123456789_") != length)
            fail("case name '%s' is not up to 63 lower-case letters, digits and underscores", field[0]);
        for (int i = 0; i < count; i++)
            if (strcmp(names[i], field[0]) == 0)
                fail("case '%s' appears twice", field[0]);
        if (count == MAX_CASES)
            fail("more than %d cases", MAX_CASES);
        run_case(field, outdir, hardware);
        snprintf(names[count], sizeof names[count], "%s", field[0]);
        count++;
    }
    fclose(f);
    location[0] = '\0';
    if (count == 0)
        fail("%s holds no case", file);
    if (hardware >= 0)
        printf("osrad_model: %d cases of revision %c hardware written to %s\n", count, 'A' + hardware, outdir);
    else
        printf("osrad_model: %d cases written to %s\n", count, outdir);
    return 0;
}

/* unit vectors */
#define NINE(name, bits) name "[-1][-1]:" bits " " name "[-1][0]:" bits " " name "[-1][+1]:" bits " " \
    name "[0][-1]:" bits " " name "[0][0]:" bits " " name "[0][+1]:" bits " " \
    name "[+1][-1]:" bits " " name "[+1][0]:" bits " " name "[+1][+1]:" bits

static FILE *unit_file;
static const char *unit_header;

static void unit_open(const char *dir, const char *unit, const char *header)
{
    unit_file = open_output(dir, unit, ".hex");
    unit_header = header;
    fprintf(unit_file, "// %s\n", header);
}

/* each field is as wide as its header entry gives, and an s there marks two's complement */
static void unit_vector(const int64_t *value)
{
    const char *p = unit_header;

    for (int i = 0; (p = strchr(p, ':')) != NULL; i++, p++) {
        int bits = atoi(p + 1 + (p[1] == 's'));

        fprintf(unit_file, "%s%0*llx", i > 0 ? " " : "", (bits + 3) / 4,
                (unsigned long long)((uint64_t)value[i] & ((1ull << bits) - 1)));
    }
    fputc('\n', unit_file);
}

/* window patterns: 0 uniform, 1 flat with small noise, 2 extremes, 3 step */
static void random_window(uint16_t w[3][3], int pattern)
{
    int64_t base = rng_range(0, 65535);
    int noise = (int)rng_range(0, 64);

    for (int i = 0; i < 9; i++) {
        int64_t v = base;

        if (pattern == 0)
            v = rng_range(0, 65535);
        else if (pattern == 1)
            v = base + rng_range(-noise, noise);
        else if (pattern == 2)
            v = rng_range(0, 1) ? 65535 : 0;
        else if (i % 3 == 0)
            v = base / 2;
        w[i / 3][i % 3] = (uint16_t)(v < 0 ? 0 : v > 65535 ? 65535 : v);
    }
}

/* gradient patterns: 0 uniform, 1 scaled down, 2 extremes */
static int32_t random_gradient(int pattern, int shift)
{
    static const int32_t extremes[] = {-32768, 32767, 0, -1, 1};

    if (pattern == 2)
        return extremes[rng_range(0, 4)];
    return (int32_t)(rng_range(-32768, 32767) >> shift);
}

static void random_pairs(int32_t gx[3][3], int32_t gy[3][3])
{
    int pattern = (int)rng_range(0, 2);
    int shift = pattern == 1 ? (int)rng_range(0, 15) : 0;

    for (int i = 0; i < 9; i++) {
        gx[i / 3][i % 3] = random_gradient(pattern, shift);
        gy[i / 3][i % 3] = random_gradient(pattern, shift);
    }
}

static void vector_gradient(uint16_t w[3][3])
{
    int64_t v[11];
    int32_t gx, gy;

    osrad_gradient(w, &gx, &gy);
    for (int i = 0; i < 9; i++)
        v[i] = w[i / 3][i % 3];
    v[9] = gx;
    v[10] = gy;
    unit_vector(v);
}

static void units_gradient(const char *dir, int count)
{
    uint16_t w[3][3];

    unit_open(dir, "gradient", NINE("w", "16") " gx:s16 gy:s16");

    /* zeros, full scale, extremes of gx and gy */
    for (int corner = 0; corner < 6; corner++) {
        for (int i = 0; i < 9; i++) {
            int row = i / 3;
            int column = i % 3;
            int on = corner == 1 || (corner == 2 && column == 2) || (corner == 3 && column == 0)
                     || (corner == 4 && row == 2) || (corner == 5 && row == 0);

            w[row][column] = on ? 65535 : 0;
        }
        vector_gradient(w);
    }

    /* one sample apart from the rest */
    for (int bit = 0; bit < 18; bit++) {
        for (int i = 0; i < 9; i++)
            w[i / 3][i % 3] = bit & 1 ? 65535 : 1;
        w[bit / 6][bit / 2 % 3] = bit & 1 ? 0 : 2;
        vector_gradient(w);
    }

    for (int n = 0; n < count; n++) {
        random_window(w, (int)rng_range(0, 3));
        vector_gradient(w);
    }
    close_output(unit_file);
}

static void vector_structure(int32_t gx[3][3], int32_t gy[3][3])
{
    int64_t v[12];
    uint64_t J11, J22;
    int64_t J12;

    osrad_structure(gx, gy, &J11, &J12, &J22);
    for (int i = 0; i < 9; i++)
        v[i] = ((int64_t)(gy[i / 3][i % 3] & 0xffff) << 16) | (gx[i / 3][i % 3] & 0xffff);
    v[9] = (int64_t)J11;
    v[10] = J12;
    v[11] = (int64_t)J22;
    unit_vector(v);
}

static void units_structure(const char *dir, int count)
{
    static const int32_t corners[][2] = {
        {0, 0}, {-32768, -32768}, {-32768, 32767}, {32767, -32768}, {32767, 32767},
        {-32768, 0}, {0, -32768}, {-1, 1}, {1, 1},
    };
    int32_t gx[3][3];
    int32_t gy[3][3];

    unit_open(dir, "structure", NINE("g", "32") " J11:34 J12:s35 J22:34");
    for (size_t n = 0; n < sizeof corners / sizeof corners[0]; n++) {
        for (int i = 0; i < 9; i++) {
            gx[i / 3][i % 3] = corners[n][0];
            gy[i / 3][i % 3] = corners[n][1];
        }
        vector_structure(gx, gy);
    }
    for (int n = 0; n < count; n++) {
        random_pairs(gx, gy);
        vector_structure(gx, gy);
    }
    close_output(unit_file);
}

static void vector_speckle(uint64_t J11, uint64_t J22, uint32_t Ic, uint32_t Qv)
{
    uint32_t qv, c1;

    osrad_speckle(J11, J22, Ic, Qv, &qv, &c1);
    unit_vector((int64_t[]){(int64_t)J11, (int64_t)J22, Ic, Qv, qv, c1});
}

static void units_speckle(const char *dir, int count)
{
    static const uint64_t corners[][4] = {
        {0, 0, 0, 1106},                     /* E == 0, G == 0 */
        {1, 0, 0, 1106},                     /* E == 0, G != 0 */
        {9ull << 30, 9ull << 30, 0, 1106},
        {9ull << 30, 9ull << 30, 65535, 65535},
        {9ull << 30, 9ull << 30, 1, 1106},   /* qv saturates */
        {0, 0, 65535, 1106},                 /* Kv >= Dv */
        {0, 0, 65535, 0},                    /* Kv == Dv == 0 */
        {1, 0, 65535, 0},                    /* c1 == 0 */
        {2250000, 0, 1000, 1106},
        {4000000, 4000000, 1000, 1106},
        {9ull << 30, 9ull << 30, 65535, 0},
        {123456789, 987654321, 65535, 65535},
        {5, 7, 1, 1},                        /* k < 15 */
        {100, 0, 3, 2},
        {16383, 16384, 1, 1106},
        {200, 0, 1, 65504},                  /* c1 clamps */
        {143, 0, 1, 65067},
        {43945, 0, 1000, 5},                 /* Dv in [2^16, 2^17) */
        {70000, 0, 1000, 3},
    };

    unit_open(dir, "speckle", "J11:34 J22:34 Ic:16 Qv:16 qv:16 c1:10");
    for (size_t i = 0; i < sizeof corners / sizeof corners[0]; i++)
        vector_speckle(corners[i][0], corners[i][1], (uint32_t)corners[i][2], (uint32_t)corners[i][3]);

    /* G' just below and at 16 E' */
    for (uint64_t Ic = 1; Ic < 8; Ic++) {
        vector_speckle(144 * Ic * Ic - 1, 0, (uint32_t)Ic, 1106);
        vector_speckle(144 * Ic * Ic, 0, (uint32_t)Ic, 1106);
    }

    for (int n = 0; n < count; n++) {
        int32_t gx[3][3];
        int32_t gy[3][3];
        uint64_t J11, J22;
        int64_t J12;
        int mode = (int)rng_range(0, 2);
        uint32_t Ic = (uint32_t)rng_range(0, 65535);

        if (mode == 0) {
            random_pairs(gx, gy);
        } else {
            /* gradients near the sample's own scale, so that c1 falls inside its range */
            int64_t limit = (int64_t)Ic * rng_range(1, 16) / 16;

            if (mode == 2)
                Ic >>= rng_range(0, 15);
            for (int i = 0; i < 9; i++) {
                gx[i / 3][i % 3] = (int32_t)(rng_range(-limit, limit) / 2);
                gy[i / 3][i % 3] = (int32_t)(rng_range(-limit, limit) / 2);
            }
        }
        osrad_structure(gx, gy, &J11, &J12, &J22);
        vector_speckle(J11, J22, Ic, (uint32_t)(rng_range(0, 3) == 0   ? 1106
                                                : rng_range(0, 3) == 0 ? rng_range(0, 65535)
                                                                       : rng_range(0, 4095)));
    }
    close_output(unit_file);
}

static void vector_eigen(uint64_t J11, int64_t J12, uint64_t J22)
{
    int32_t kappa, cosq, sinq;

    osrad_eigen(J11, J12, J22, &kappa, &cosq, &sinq);
    unit_vector((int64_t[]){(int64_t)J11, J12, (int64_t)J22, kappa, cosq, sinq});
}

static void units_eigen(const char *dir, int count)
{
    static const int64_t corners[][3] = {
        {0, 0, 0},                           /* S == 0 */
        {9ll << 30, 0, 0},                   /* kappa and cosq clamp */
        {0, 0, 9ll << 30},
        {9ll << 30, 9ll << 30, 9ll << 30},   /* sinq clamps */
        {9ll << 30, -(9ll << 30), 9ll << 30},
        {4ll << 30, -(4ll << 30), 4ll << 30},
        {9ll << 30, 7ll << 30, 9ll << 30},
        {9ll << 30, 0, 9ll << 30},           /* r == 0 */
        {1, 0, 1},                           /* r == 0, k < 11 */
        {1, 0, 0},
        {0, 0, 1},
        {1, 1, 1},
        {4095, 0, 0},                        /* An at its limits */
        {0, 0, 4095},
        {8191, 0, 0},
        {0, 0, 8191},
        {2250000, 0, 0},
        {3, -1, 1},
        {8ll << 30, 0, 9ll << 30},           /* trace over 2^34, J22 > J11 */
        {8ll << 30, -(8ll << 30), 9ll << 30},
    };

    unit_open(dir, "eigen", "J11:34 J12:s35 J22:34 kappa:10 cosq:s10 sinq:s10");
    for (size_t i = 0; i < sizeof corners / sizeof corners[0]; i++)
        vector_eigen((uint64_t)corners[i][0], corners[i][1], (uint64_t)corners[i][2]);
    for (int n = 0; n < count; n++) {
        int32_t gx[3][3];
        int32_t gy[3][3];
        uint64_t J11, J22;
        int64_t J12;

        random_pairs(gx, gy);
        if (rng_range(0, 3) == 0) {
            /* one dominant orientation with some noise */
            int32_t x = random_gradient(0, (int)rng_range(0, 15));
            int32_t y = random_gradient(0, (int)rng_range(0, 15));

            for (int i = 0; i < 9; i++) {
                gx[i / 3][i % 3] = (x + (gx[i / 3][i % 3] >> 4)) / 2;
                gy[i / 3][i % 3] = (y + (gy[i / 3][i % 3] >> 4)) / 2;
            }
        }
        osrad_structure(gx, gy, &J11, &J12, &J22);
        vector_eigen(J11, J12, J22);
    }
    close_output(unit_file);
}

static void vector_along(int32_t c1, int32_t kappa, int32_t Cc)
{
    unit_vector((int64_t[]){c1, kappa, Cc, osrad_along(c1, kappa, Cc)});
}

static void units_along(const char *dir, int count)
{
    static const int32_t corners[][3] = {
        {0, 0, 64}, {0, 1023, 255}, {1023, 1023, 255}, {0, 1023, 64}, {0, 1023, 65},
        {512, 1023, 128}, {0, 0, 0}, {1023, 0, 0}, {0, 1023, 0}, {1, 1, 1}, {1022, 1023, 255},
        {300, 700, 64}, {0, 64, 1},
    };

    unit_open(dir, "along", "c1:10 kappa:10 Cc:8 c2:10");
    for (size_t i = 0; i < sizeof corners / sizeof corners[0]; i++)
        vector_along(corners[i][0], corners[i][1], corners[i][2]);
    for (int n = 0; n < count; n++)
        vector_along((int32_t)rng_range(0, 1023), (int32_t)rng_range(0, 1023), (int32_t)rng_range(0, 255));
    close_output(unit_file);
}

static void vector_diffusion(int32_t c1, int32_t c2, int32_t cosq, int32_t sinq)
{
    struct osrad_tensor t = osrad_diffusion(c1, c2, cosq, sinq);

    unit_vector((int64_t[]){c1, c2, cosq, sinq, t.d11, t.d22, t.d12});
}

static void units_diffusion(const char *dir, int count)
{
    static const int32_t corners[][4] = {
        {0, 0, 0, 0}, {1023, 1023, 511, 511}, {1023, 1023, -511, -511}, {0, 1023, 511, 511},
        {0, 1023, -511, -511}, {0, 1023, 511, -511}, {0, 1023, -511, 511}, {0, 1023, 0, 0},
        {1022, 1023, 511, 0}, {0, 1, -1, -1}, {0, 1, 1, 1}, {511, 1023, 362, -362},
    };

    unit_open(dir, "diffusion", "c1:10 c2:10 cosq:s10 sinq:s10 d11:10 d22:10 d12:s10");
    for (size_t i = 0; i < sizeof corners / sizeof corners[0]; i++)
        vector_diffusion(corners[i][0], corners[i][1], corners[i][2], corners[i][3]);
    for (int n = 0; n < count; n++) {
        int32_t c1 = (int32_t)rng_range(0, 1023);
        int32_t c2 = rng_range(0, 1) ? osrad_along(c1, (int32_t)rng_range(0, 1023), (int32_t)rng_range(0, 255))
                                     : (int32_t)rng_range(c1, 1023);

        vector_diffusion(c1, c2, (int32_t)rng_range(-511, 511), (int32_t)rng_range(-511, 511));
    }
    close_output(unit_file);
}

static void vector_update(uint16_t I[3][3], struct osrad_tensor t[3][3], int T, int rounding)
{
    int64_t v[17];

    for (int i = 0; i < 9; i++)
        v[i] = I[i / 3][i % 3];
    v[9] = osrad_tensor_word(t[0][1]);
    v[10] = osrad_tensor_word(t[1][0]);
    v[11] = osrad_tensor_word(t[1][1]);
    v[12] = osrad_tensor_word(t[1][2]);
    v[13] = osrad_tensor_word(t[2][1]);
    v[14] = T;
    v[15] = rounding;
    v[16] = osrad_update(I, t, T, rounding);
    unit_vector(v);
}

static void units_update(const char *dir, int count)
{
    uint16_t I[3][3];
    struct osrad_tensor t[3][3];
    struct osrad_tensor full = {1023, 1023, -511};
    struct osrad_tensor none = {0, 0, 0};

    unit_open(dir, "update", NINE("I", "16") " t[-1][0]:32 t[0][-1]:32 t[0][0]:32 t[0][+1]:32 t[+1][0]:32"
                                             " T:8 revision:1 out:16");

    /* flat, T == 0, and clamps at zero and full scale */
    for (int corner = 0; corner < 12; corner++) {
        int centre = corner & 1 ? 65535 : 0;
        int kind = corner >> 2;

        for (int i = 0; i < 9; i++) {
            I[i / 3][i % 3] = (uint16_t)(kind == 0 ? centre : 65535 - centre);
            t[i / 3][i % 3] = full;
        }
        I[1][1] = (uint16_t)centre;
        vector_update(I, t, kind == 1 ? 0 : 255, (corner >> 1) & 1);
    }

    /* cross-term extremes */
    for (int sign = 0; sign < 4; sign++) {
        for (int i = 0; i < 9; i++) {
            I[i / 3][i % 3] = (uint16_t)(((i % 3 == 2) ^ (i / 3 == 2)) ? 65535 : 0);
            t[i / 3][i % 3] = (struct osrad_tensor){0, 0, sign & 1 ? -511 : 510};
        }
        I[1][1] = 32768;
        vector_update(I, t, 255, sign >> 1);
    }

    for (int n = 0; n < count; n++) {
        int zero_row = (int)rng_range(0, 5);
        int rounding;

        random_window(I, (int)rng_range(0, 3));
        rounding = (int)rng_range(0, 1);
        for (int i = 0; i < 9; i++) {
            int32_t c1 = (int32_t)rng_range(0, 1023);

            if (rng_range(0, 1))
                t[i / 3][i % 3] = osrad_diffusion(c1, osrad_along(c1, (int32_t)rng_range(0, 1023), 64),
                                                  (int32_t)rng_range(-511, 511), (int32_t)rng_range(-511, 511));
            else
                t[i / 3][i % 3] = (struct osrad_tensor){(int32_t)rng_range(0, 1023), (int32_t)rng_range(0, 1023),
                                                        (int32_t)rng_range(-511, 510)};
        }

        /* rows outside the frame carry zero tensors */
        if (zero_row == 0)
            t[0][1] = none;
        if (zero_row == 1)
            t[2][1] = none;
        vector_update(I, t, rng_range(0, 7) == 0 ? 0 : (int)rng_range(0, 255), rounding);
    }
    close_output(unit_file);
}

static int command_units(const char *seed_text, const char *count_text, const char *outdir)
{
    uint32_t seed = (uint32_t)parse_number(seed_text, 0, 0xffffffffL, "seed");
    int count = (int)parse_number(count_text, 0, 10000000, "count");

    make_directory(outdir);
    rng_seed(seed);
    units_gradient(outdir, count);
    units_structure(outdir, count);
    units_speckle(outdir, count);
    units_eigen(outdir, count);
    units_along(outdir, count);
    units_diffusion(outdir, count);
    units_update(outdir, count);
    printf("osrad_model: unit vectors written to %s\n", outdir);
    return 0;
}

static int command_phantom(char **arg)
{
    int H = (int)parse_number(arg[1], 4, 256, "beams");
    int W = (int)parse_number(arg[2], 16, 512, "samples");
    uint32_t seed = (uint32_t)parse_number(arg[3], 0, 0xffffffffL, "seed");
    uint16_t *image = make_image(arg[0], H, W, seed);

    write_frame(open_output(arg[4], "", ""), image, H * W);
    free(image);
    return 0;
}

int main(int argc, char **argv)
{
    if (argc == 4 && strcmp(argv[1], "case") == 0)
        return command_case(argv[2], argv[3], -1);
    if (argc == 6 && strcmp(argv[1], "case") == 0 && strcmp(argv[2], "--revision") == 0) {
        if (strcmp(argv[3], "A") != 0 && strcmp(argv[3], "B") != 0)
            fail("hardware revision '%s' is neither A nor B", argv[3]);
        return command_case(argv[4], argv[5], argv[3][0] - 'A');
    }
    if (argc == 5 && strcmp(argv[1], "units") == 0)
        return command_units(argv[2], argv[3], argv[4]);
    if (argc == 7 && strcmp(argv[1], "phantom") == 0)
        return command_phantom(argv + 2);
    fprintf(stderr,
            "usage: osrad_model case [--revision A|B] FILE OUTDIR\n"
            "       osrad_model units SEED COUNT OUTDIR\n"
            "       osrad_model phantom KIND H W SEED OUT.hex\n");
    return 1;
}
