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

int main(void)
{
    test_gradient_and_orientation();
    test_rates();
    test_update();
    test_frames();
    test_beam_edges();
    printf("osrad_model_test: %d checks, %d failed\n", checks, failures);
    return failures != 0;
}
