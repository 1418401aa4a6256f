#include "osrad_model.h"

#include <stdio.h>
#include <stdlib.h>

static int failures;
static int checks;

static void check(const char *what, int64_t got, int64_t expected)
{
    checks++;
    if (got != expected) {
        failures++;
        printf("FAIL %s: got %lld, expected %lld\n", what, (long long)got, (long long)expected);
    }
}

static void fill_window(uint16_t w[3][3], uint16_t v)
{
    for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++)
            w[i][j] = v;
}

static void test_gradient_and_orientation(void)
{
    uint16_t w[3][3];
    int32_t gx;
    int32_t gy;

    /* vertical step: left column 0, centre and right 1000 */
    fill_window(w, 1000);
    for (int i = 0; i < 3; i++)
        w[i][0] = 0;
    osrad_gradient(w, &gx, &gy);
    check("step gx", gx, 500);
    check("step gy", gy, 0);

    int32_t wx[3][3];
    int32_t wy[3][3];
    uint64_t J11;
    int64_t J12;
    uint64_t J22;
    int32_t kappa;
    int32_t cosq;
    int32_t sinq;

    for (int i = 0; i < 9; i++) {
        wx[i / 3][i % 3] = gx;
        wy[i / 3][i % 3] = gy;
    }
    osrad_structure(wx, wy, &J11, &J12, &J22);
    check("step J11", (int64_t)J11, 2250000);
    check("step J12", J12, 0);
    check("step J22", (int64_t)J22, 0);
    osrad_eigen(J11, J12, J22, &kappa, &cosq, &sinq);
    check("step kappa", kappa, 1023);
    check("step cosq", cosq, 511);
    check("step sinq", sinq, 0);

    /* floor of negative sums */
    fill_window(w, 0);
    w[1][0] = 1;
    osrad_gradient(w, &gx, &gy);
    check("small negative gx", gx, -1);

    /* extremes */
    fill_window(w, 0);
    for (int i = 0; i < 3; i++)
        w[i][2] = 65535;
    osrad_gradient(w, &gx, &gy);
    check("largest gx", gx, 32767);
    fill_window(w, 0);
    for (int i = 0; i < 3; i++)
        w[i][0] = 65535;
    osrad_gradient(w, &gx, &gy);
    check("smallest gx", gx, -32768);

    /* zero, isotropic and diagonal tensors */
    osrad_eigen(0, 0, 0, &kappa, &cosq, &sinq);
    check("S == 0 kappa", kappa, 0);
    check("S == 0 cosq", cosq, 0);
    osrad_eigen(5, 0, 5, &kappa, &cosq, &sinq);
    check("r == 0 kappa", kappa, 0);
    check("r == 0 sinq", sinq, 0);
    osrad_eigen(1000, 1000, 1000, &kappa, &cosq, &sinq);
    check("diagonal kappa", kappa, 1023);
    check("diagonal cosq", cosq, 0);
    check("diagonal sinq", sinq, 511);
}

static void test_rates(void)
{
    uint32_t qv;
    uint32_t c1;

    osrad_speckle(4000000, 4000000, 1000, 1106, &qv, &c1);
    check("speckle qv", qv, 3640);
    check("speckle c1", c1, 365);
    osrad_speckle(2250000, 0, 1000, 1106, &qv, &c1);
    check("speckle step qv", qv, 1024);
    check("speckle Kv >= Dv", c1, 1023);
    osrad_speckle(0, 0, 0, 1106, &qv, &c1);
    check("E == 0, G == 0 qv", qv, 0);
    check("E == 0, G == 0 c1", c1, 1023);
    osrad_speckle(1, 0, 0, 1106, &qv, &c1);
    check("E == 0, G != 0 qv", qv, 65535);
    check("E == 0, G != 0 c1", c1, 21);

    osrad_speckle(144, 0, 1, 1106, &qv, &c1);
    check("G' == 16 E' saturates", qv, 65535);
    osrad_speckle(143, 0, 1, 1106, &qv, &c1);
    check("G' below 16 E'", qv, 65080);

    check("along", osrad_along(365, 1023, 64), 1022);
    check("along h clamps", osrad_along(0, 1023, 255), 1022);
    check("along Cc == 0", osrad_along(365, 1023, 0), 365);

    struct osrad_tensor t = osrad_diffusion(365, 1022, 511, 0);

    check("d11 across the edge", t.d11, 365);
    check("d22 along the edge", t.d22, 1021);
    check("d12", t.d12, 0);
    t = osrad_diffusion(0, 1, 1, 1);
    check("d12 floor", t.d12, -1);
    check("tensor word", osrad_tensor_word(osrad_tensor_unpack(0x201fffff)), 0x201fffff);
}

static void test_update(void)
{
    uint16_t I[3][3];
    struct osrad_tensor t[3][3];
    struct osrad_tensor full = {1023, 1023, -511};
    struct osrad_tensor none = {0, 0, 0};

    for (int i = 0; i < 9; i++)
        t[i / 3][i % 3] = full;
    fill_window(I, 43210);
    check("flat image, truncation", osrad_update(I, t, 255, 0), 43210);
    check("flat image, rounding", osrad_update(I, t, 255, 1), 43210);

    fill_window(I, 65535);
    I[1][1] = 0;
    check("T == 0", osrad_update(I, t, 0, 0), 0);
    check("clamp at full scale", osrad_update(I, t, 255, 0), 65535);
    fill_window(I, 0);
    I[1][1] = 65535;
    check("clamp at zero", osrad_update(I, t, 255, 1), 0);

    /* F = 4112 or -4112 with T = 128 moves the value by 0.502 */
    for (int i = 0; i < 9; i++)
        t[i / 3][i % 3] = none;
    t[1][1].d11 = 1;
    t[1][2].d11 = 1;
    fill_window(I, 100);
    I[1][2] = 1128;
    check("flux", osrad_flux(I, t), 4112);
    check("truncation up", osrad_update(I, t, 128, 0), 100);
    check("rounding up", osrad_update(I, t, 128, 1), 101);
    fill_window(I, 2000);
    I[1][2] = 972;
    check("truncation down", osrad_update(I, t, 128, 0), 1999);
    check("rounding down", osrad_update(I, t, 128, 1), 1999);
}

static void test_frames(void)
{
    enum { H = 8, W = 16 };
    uint16_t in[H * W];
    uint16_t out0[H * W];
    uint16_t out1[H * W];
    struct osrad_stats stats0;
    struct osrad_stats stats1;
    struct osrad_stage_config cfg = {H, W, 255, 1106, 64, {1, 2, 3, 5}, 0, 0};
    int changed = 0;

    for (int revision = 0; revision < 2; revision++) {
        cfg.edge_replicate = revision;
        cfg.rounding = revision;
        for (int i = 0; i < H * W; i++)
            in[i] = 20000;
        osrad_cascade(&cfg, &cfg, in, out0, out1, &stats0, &stats1);
        for (int i = 0; i < H * W; i++)
            changed += out1[i] != 20000;
        check("constant frame unchanged", changed, 0);
        check("rectangle sum", (int64_t)stats1.sum, 120000);
        check("rectangle squares", (int64_t)stats1.squares, 2400000000);
    }

    srand(1);
    for (int i = 0; i < H * W; i++)
        in[i] = (uint16_t)(rand() & 0xffff);
    for (int revision = 0; revision < 2; revision++) {
        cfg.T = 0;
        cfg.edge_replicate = revision;
        cfg.rounding = revision;
        osrad_frame(&cfg, in, out0, &stats0);
        changed = 0;
        for (int i = 0; i < H * W; i++)
            changed += out0[i] != in[i];
        check("T == 0 leaves the frame", changed, 0);
    }

    struct osrad_rect empty = {3, 2, 0, 15};
    struct osrad_rect clipped = {7, 255, 15, 511};

    osrad_statistics(in, H, W, &empty, &stats0);
    check("empty rectangle", (int64_t)(stats0.sum + stats0.squares), 0);
    osrad_statistics(in, H, W, &clipped, &stats0);
    check("clipped rectangle", (int64_t)stats0.sum, in[H * W - 1]);
}

/* rows of one value with a single edge row, so that the beam-edge rules decide the output */
static void test_beam_edges(void)
{
    enum { H = 4, W = 16 };
    uint16_t in[H * W];
    uint16_t out[H * W];
    struct osrad_stats stats;
    struct osrad_stage_config cfg = {H, W, 255, 1106, 64, {0, 255, 0, 511}, 0, 0};
    static const int expected[2] = {2456, 2313};

    for (int revision = 0; revision < 2; revision++) {
        cfg.edge_replicate = revision;
        cfg.rounding = revision;
        for (int edge = 0; edge < 2; edge++) {
            int edge_row = edge ? H - 1 : 0;
            int wrong = 0;

            for (int i = 0; i < H * W; i++)
                in[i] = i / W == edge_row ? 1000 : 3000;
            osrad_frame(&cfg, in, out, &stats);
            for (int x = 0; x < W; x++)
                wrong += out[edge_row * W + x] != expected[revision];
            check(edge ? "last beam" : "first beam", wrong, 0);
        }
    }
}

/* revision B's final adder at exact half codes and both saturations; only e(0,+1) is non-zero,
   so F = e(0,+1) * (I(+1,+1) - I(-1,+1)), and T = 128 turns F = 4096 or -4096 into a half code */
static void test_rounding(void)
{
    static const struct {
        const char *what;
        int centre;
        int coupling;
        int difference;
        int truncated;
        int rounded;
    } cases[] = {
        {"positive half code", 100, 1, 4096, 100, 101},
        {"below half", 100, 1, 4095, 100, 100},
        {"negative half code", 100, -1, 4096, 99, 100},
        {"beyond half", 100, -1, 4097, 99, 99},
        {"half code at zero", 0, -1, 4096, 0, 0},
        {"saturation at zero", 0, -1, 4097, 0, 0},
        {"half code below full scale", 65534, 1, 4096, 65534, 65535},
        {"saturation at full scale", 65535, 1, 4096, 65535, 65535},
        {"below half at full scale", 65535, 1, 4095, 65535, 65535},
        {"whole code", 100, -1, 8192, 99, 99},
    };
    uint16_t I[3][3];
    struct osrad_tensor t[3][3] = {{{0, 0, 0}}};
    char what[96];

    for (size_t n = 0; n < sizeof cases / sizeof cases[0]; n++) {
        fill_window(I, (uint16_t)cases[n].centre);
        I[0][2] = 0;
        I[2][2] = (uint16_t)cases[n].difference;
        t[1][2].d12 = cases[n].coupling;
        snprintf(what, sizeof what, "%s, flux", cases[n].what);
        check(what, osrad_flux(I, t), (int64_t)cases[n].coupling * cases[n].difference);
        snprintf(what, sizeof what, "%s, revision A", cases[n].what);
        check(what, osrad_update(I, t, 128, 0), cases[n].truncated);
        snprintf(what, sizeof what, "%s, revision B", cases[n].what);
        check(what, osrad_update(I, t, 128, 1), cases[n].rounded);
    }
}

/* the GEOMETRY word as each revision's register file keeps it */
static void test_geometry(void)
{
    struct osrad_stage_config cfg = {0, 0, 0, 0, 0, {0, 0, 0, 0}, 0, 0};
    uint32_t word = osrad_geometry_word(256, 512, 1);
    uint32_t unused = 0x7c00fe00u;

    check("geometry word", word, 0x82000100);
    osrad_configure(&cfg, OSRAD_REVISION_A, word | unused);
    check("revision A beams", cfg.H, 256);
    check("revision A samples", cfg.W, 512);
    check("revision A drops EDGE_REPLICATE", cfg.edge_replicate, 0);
    check("revision A truncates", cfg.rounding, 0);
    osrad_configure(&cfg, OSRAD_REVISION_B, word | unused);
    check("revision B beams", cfg.H, 256);
    check("revision B samples", cfg.W, 512);
    check("revision B keeps EDGE_REPLICATE", cfg.edge_replicate, 1);
    check("revision B rounds", cfg.rounding, 1);
    osrad_configure(&cfg, OSRAD_REVISION_B, osrad_geometry_word(4, 16, 0));
    check("revision B smallest beams", cfg.H, 4);
    check("revision B smallest samples", cfg.W, 16);
    check("revision B mirrors with the bit clear", cfg.edge_replicate, 0);
}

/* one edge beam at 1000 in a frame at 3000: every output beam, for each revision and bit */
static void test_edge_rule(void)
{
    enum { H = 4, W = 16 };
    static const struct {
        enum osrad_revision revision;
        int bit;
        int beams[H];
    } rules[] = {
        {OSRAD_REVISION_A, 0, {2456, 1543, 3000, 3000}},
        {OSRAD_REVISION_A, 1, {2456, 1543, 3000, 3000}},
        {OSRAD_REVISION_B, 0, {2456, 1544, 3000, 3000}},
        {OSRAD_REVISION_B, 1, {2313, 1687, 3000, 3000}},
    };
    uint16_t in[H * W];
    uint16_t out[H * W];
    struct osrad_stats stats;
    char what[96];

    for (size_t n = 0; n < sizeof rules / sizeof rules[0]; n++) {
        for (int edge = 0; edge < 2; edge++) {
            struct osrad_stage_config cfg = {0, 0, 255, 1106, 64, {0, 255, 0, 511}, 0, 0};
            int edge_row = edge ? H - 1 : 0;

            osrad_configure(&cfg, rules[n].revision, osrad_geometry_word(H, W, rules[n].bit));
            for (int i = 0; i < H * W; i++)
                in[i] = i / W == edge_row ? 1000 : 3000;
            osrad_frame(&cfg, in, out, &stats);
            for (int y = 0; y < H; y++) {
                int wrong = 0;
                int from_edge = edge ? H - 1 - y : y;

                for (int x = 0; x < W; x++)
                    wrong += out[y * W + x] != rules[n].beams[from_edge];
                snprintf(what, sizeof what, "revision %c, EDGE_REPLICATE %d, %s beam at 1000, beam %d",
                         'A' + rules[n].revision, rules[n].bit, edge ? "last" : "first", y);
                check(what, wrong, 0);
            }
        }
    }
}

int main(void)
{
    test_gradient_and_orientation();
    test_rates();
    test_update();
    test_frames();
    test_beam_edges();
    test_rounding();
    test_geometry();
    test_edge_rule();
    printf("osrad_model_test: %d checks, %d failed\n", checks, failures);
    return failures != 0;
}
