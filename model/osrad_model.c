#include "osrad_model.h"

#include <stdio.h>
#include <stdlib.h>

/* right shift rounding toward minus infinity, independent of the compiler's signed shift */
static int64_t asr(int64_t v, int s)
{
    return v >= 0 ? v >> s : -((-v - 1) >> s) - 1;
}

static int msb(uint64_t v)
{
    int k = -1;

    while (v != 0) {
        v >>= 1;
        k++;
    }
    return k;
}

static uint64_t isqrt(uint64_t v)
{
    uint64_t r = 0;
    uint64_t bit = 1ull << 62;

    while (bit > v)
        bit >>= 2;
    while (bit != 0) {
        if (v >= r + bit) {
            v -= r + bit;
            r = (r >> 1) + bit;
        } else {
            r >>= 1;
        }
        bit >>= 2;
    }
    return r;
}

static int64_t clamp(int64_t v, int64_t lo, int64_t hi)
{
    return v < lo ? lo : v > hi ? hi : v;
}

static void *checked_alloc(size_t count, size_t size)
{
    void *p = calloc(count, size);

    if (p == NULL) {
        fprintf(stderr, "osrad_model: out of memory\n");
        exit(2);
    }
    return p;
}

/* gradients */
void osrad_gradient(uint16_t w[3][3], int32_t *gx, int32_t *gy)
{
    int64_t sx = (int64_t)w[0][2] + 2 * w[1][2] + w[2][2] - w[0][0] - 2 * w[1][0] - w[2][0];
    int64_t sy = (int64_t)w[2][0] + 2 * w[2][1] + w[2][2] - w[0][0] - 2 * w[0][1] - w[0][2];

    *gx = (int32_t)asr(sx, 3);
    *gy = (int32_t)asr(sy, 3);
}

/* structure tensor */
void osrad_structure(int32_t gx[3][3], int32_t gy[3][3],
                     uint64_t *J11, int64_t *J12, uint64_t *J22)
{
    int64_t s11 = 0, s12 = 0, s22 = 0;

    for (int i = 0; i < 9; i++) {
        int64_t x = gx[i / 3][i % 3];
        int64_t y = gy[i / 3][i % 3];

        s11 += x * x;
        s12 += x * y;
        s22 += y * y;
    }
    *J11 = (uint64_t)s11;
    *J12 = s12;
    *J22 = (uint64_t)s22;
}

/* speckle statistic and cross-edge rate */
void osrad_speckle(uint64_t J11, uint64_t J22, uint32_t Ic, uint32_t Qv,
                   uint32_t *qv, uint32_t *c1)
{
    uint64_t G = J11 + J22;
    uint64_t E = 9ull * Ic * Ic;
    uint64_t q;

    if (E == 0) {
        q = G == 0 ? 0 : 65535;
    } else {
        int k = msb(E);
        uint64_t Ep = k >= 15 ? E >> (k - 15) : E << (15 - k);
        uint64_t Gp = k >= 15 ? G >> (k - 15) : G << (15 - k);

        q = Gp >= 16 * Ep ? 65535 : 4096 * Gp / Ep;
    }
    *qv = (uint32_t)q;

    uint64_t Q4v = (uint64_t)Qv * Qv;
    uint64_t Kv = (uint64_t)Qv * 4096 + Q4v;
    uint64_t Dv = q * 4096 + Q4v;

    if (Kv >= Dv) {
        *c1 = 1023;
    } else {
        int k2 = msb(Dv);
        int sh = k2 > 15 ? k2 - 15 : 0;
        uint64_t Dpp = Dv >> sh;
        uint64_t Kpp = Kv >> sh;

        *c1 = (uint32_t)clamp((int64_t)(1024 * Kpp / Dpp), 0, 1023);
    }
}

/* eigen-decomposition */
void osrad_eigen(uint64_t J11, int64_t J12, uint64_t J22,
                 int32_t *kappa, int32_t *cosq, int32_t *sinq)
{
    int64_t A = (int64_t)J11 - (int64_t)J22;
    int64_t B = 2 * J12;
    uint64_t S = J11 + J22;
    int64_t Sn, An, Bn;

    *kappa = *cosq = *sinq = 0;
    if (S == 0)
        return;

    int k = msb(S);

    if (k >= 11) {
        Sn = (int64_t)(S >> (k - 11));
        An = asr(A, k - 11);
        Bn = asr(B, k - 11);
    } else {
        Sn = (int64_t)S * (1 << (11 - k));
        An = A * (1 << (11 - k));
        Bn = B * (1 << (11 - k));
    }

    int64_t R2 = An * An + Bn * Bn;
    int64_t r = (int64_t)isqrt((uint64_t)R2);

    *kappa = (int32_t)clamp(1024 * r / Sn, 0, 1023);
    if (r == 0)
        return;
    int64_t cos_magnitude = clamp(512 * (An < 0 ? -An : An) / r, 0, 511);
    int64_t sin_magnitude = clamp(512 * (Bn < 0 ? -Bn : Bn) / r, 0, 511);

    *cosq = (int32_t)(An < 0 ? -cos_magnitude : cos_magnitude);
    *sinq = (int32_t)(Bn < 0 ? -sin_magnitude : sin_magnitude);
}

/* along-edge rate */
int32_t osrad_along(int32_t c1, int32_t kappa, int32_t Cc)
{
    int64_t h = clamp((int64_t)kappa * Cc / 64, 0, 1023);

    return (int32_t)(c1 + (int64_t)(1023 - c1) * h / 1024);
}

/* diffusion tensor */
struct osrad_tensor osrad_diffusion(int32_t c1, int32_t c2, int32_t cosq, int32_t sinq)
{
    int64_t sum = (int64_t)c1 + c2;
    int64_t diff = (int64_t)c1 - c2;
    struct osrad_tensor t;

    t.d11 = (int32_t)clamp(asr(512 * sum + diff * cosq, 10), 0, 1023);
    t.d22 = (int32_t)clamp(asr(512 * sum - diff * cosq, 10), 0, 1023);
    t.d12 = (int32_t)clamp(asr(diff * sinq, 10), -512, 511);
    return t;
}

uint32_t osrad_tensor_word(struct osrad_tensor t)
{
    return ((uint32_t)(t.d12 & 0x3ff) << 20) | ((uint32_t)(t.d22 & 0x3ff) << 10)
           | (uint32_t)(t.d11 & 0x3ff);
}

struct osrad_tensor osrad_tensor_unpack(uint32_t word)
{
    int32_t d12 = (int32_t)((word >> 20) & 0x3ff);

    return (struct osrad_tensor){(int32_t)(word & 0x3ff), (int32_t)((word >> 10) & 0x3ff),
                                 d12 >= 512 ? d12 - 1024 : d12};
}

/* divergence */
int64_t osrad_flux(uint16_t I[3][3], struct osrad_tensor t[3][3])
{
    int64_t P1 = (int64_t)(t[1][2].d11 + t[1][1].d11) * (I[1][2] - I[1][1]);
    int64_t P2 = (int64_t)(t[1][1].d11 + t[1][0].d11) * (I[1][1] - I[1][0]);
    int64_t P3 = (int64_t)(t[2][1].d22 + t[1][1].d22) * (I[2][1] - I[1][1]);
    int64_t P4 = (int64_t)(t[1][1].d22 + t[0][1].d22) * (I[1][1] - I[0][1]);
    int64_t P5 = (int64_t)t[1][2].d12 * (I[2][2] - I[0][2]);
    int64_t P6 = (int64_t)t[1][0].d12 * (I[2][0] - I[0][0]);
    int64_t P7 = (int64_t)t[2][1].d12 * (I[2][2] - I[2][0]);
    int64_t P8 = (int64_t)t[0][1].d12 * (I[0][2] - I[0][0]);

    return 2 * (P1 - P2 + P3 - P4) + (P5 - P6 + P7 - P8);
}

/* update and final adder */
uint16_t osrad_update(uint16_t I[3][3], struct osrad_tensor t[3][3],
                      int T, int rounding)
{
    int64_t F = osrad_flux(I, t);
    int64_t total = (int64_t)I[1][1] * (1 << 20) + F * T + (rounding ? 1 << 19 : 0);

    return (uint16_t)clamp(asr(total, 20), 0, 65535);
}

/* GEOMETRY word and the fields that depend on the revision */
uint32_t osrad_geometry_word(int H, int W, int edge_replicate)
{
    return ((uint32_t)W & 0x3ff) << 16 | ((uint32_t)H & 0x1ff)
           | (edge_replicate ? OSRAD_GEOMETRY_EDGE_REPLICATE : 0);
}

/* revision A's register file drops bit 31 of a GEOMETRY write, so its windows always mirror */
void osrad_configure(struct osrad_stage_config *cfg, enum osrad_revision revision, uint32_t geometry)
{
    cfg->H = (int)(geometry & 0x1ff);
    cfg->W = (int)(geometry >> 16 & 0x3ff);
    cfg->edge_replicate = revision == OSRAD_REVISION_B && (geometry & OSRAD_GEOMETRY_EDGE_REPLICATE) != 0;
    cfg->rounding = revision == OSRAD_REVISION_B;
}

/* statistics */
void osrad_statistics(const uint16_t *frame, int H, int W, const struct osrad_rect *rect,
                      struct osrad_stats *stats)
{
    int y1 = rect->y1 < H - 1 ? rect->y1 : H - 1;
    int x1 = rect->x1 < W - 1 ? rect->x1 : W - 1;

    stats->sum = 0;
    stats->squares = 0;
    for (int y = rect->y0; y <= y1; y++) {
        for (int x = rect->x0; x <= x1; x++) {
            uint64_t v = frame[y * W + x];

            stats->sum += v;
            stats->squares += v * v;
        }
    }
}

/* window edge rules */
static int window_row(int r, int dy, int H, int edge_replicate)
{
    if (dy < 0 && r == 0)
        return edge_replicate ? 0 : 1;
    if (dy > 0 && r == H - 1)
        return edge_replicate ? H - 1 : H - 2;
    return r + dy;
}

static int window_column(int c, int dx, int W)
{
    if ((dx < 0 && c == 0) || (dx > 0 && c == W - 1))
        return c;
    return c + dx;
}

/* one pass stage */
void osrad_frame(const struct osrad_stage_config *cfg, const uint16_t *in, uint16_t *out,
                 struct osrad_stats *stats)
{
    int H = cfg->H;
    int W = cfg->W;
    int32_t *gx = checked_alloc((size_t)H * W, sizeof *gx);
    int32_t *gy = checked_alloc((size_t)H * W, sizeof *gy);
    struct osrad_tensor *tensor = checked_alloc((size_t)H * W, sizeof *tensor);

    /* gradients */
    for (int r = 0; r < H; r++) {
        for (int c = 0; c < W; c++) {
            uint16_t w[3][3];

            for (int dy = -1; dy <= 1; dy++)
                for (int dx = -1; dx <= 1; dx++)
                    w[dy + 1][dx + 1] = in[window_row(r, dy, H, cfg->edge_replicate) * W
                                           + window_column(c, dx, W)];
            osrad_gradient(w, &gx[r * W + c], &gy[r * W + c]);
        }
    }

    /* structure, speckle, eigen and diffusion tensor */
    for (int r = 0; r < H; r++) {
        for (int c = 0; c < W; c++) {
            int32_t wx[3][3];
            int32_t wy[3][3];

            for (int dy = -1; dy <= 1; dy++) {
                for (int dx = -1; dx <= 1; dx++) {
                    int p = window_row(r, dy, H, cfg->edge_replicate) * W + window_column(c, dx, W);

                    wx[dy + 1][dx + 1] = gx[p];
                    wy[dy + 1][dx + 1] = gy[p];
                }
            }

            uint64_t J11, J22;
            int64_t J12;
            uint32_t qv, c1;
            int32_t kappa, cosq, sinq;

            osrad_structure(wx, wy, &J11, &J12, &J22);
            osrad_speckle(J11, J22, in[r * W + c], (uint32_t)cfg->Qv, &qv, &c1);
            osrad_eigen(J11, J12, J22, &kappa, &cosq, &sinq);
            tensor[r * W + c] = osrad_diffusion((int32_t)c1, osrad_along((int32_t)c1, kappa, cfg->Cc),
                                                cosq, sinq);
        }
    }

    /* divergence and update, with no flux across the first and last beam */
    for (int y = 0; y < H; y++) {
        for (int c = 0; c < W; c++) {
            uint16_t I[3][3];
            struct osrad_tensor t[3][3] = {{{0, 0, 0}}};

            for (int dy = -1; dy <= 1; dy++) {
                int outside = (dy < 0 && y == 0) || (dy > 0 && y == H - 1);
                int row = outside ? y : y + dy;

                for (int dx = -1; dx <= 1; dx++) {
                    int p = row * W + window_column(c, dx, W);

                    I[dy + 1][dx + 1] = in[p];
                    if (!outside)
                        t[dy + 1][dx + 1] = tensor[p];
                }
            }
            out[y * W + c] = osrad_update(I, t, cfg->T, cfg->rounding);
        }
    }

    osrad_statistics(out, H, W, &cfg->rect, stats);
    free(gx);
    free(gy);
    free(tensor);
}

void osrad_cascade(const struct osrad_stage_config *cfg0, const struct osrad_stage_config *cfg1,
                   const uint16_t *in, uint16_t *out0, uint16_t *out1,
                   struct osrad_stats *stats0, struct osrad_stats *stats1)
{
    osrad_frame(cfg0, in, out0, stats0);
    osrad_frame(cfg1, out0, out1, stats1);
}
