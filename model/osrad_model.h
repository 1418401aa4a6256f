#ifndef OSRAD_MODEL_H
#define OSRAD_MODEL_H

#include <stdint.h>

struct osrad_tensor {
    int32_t d11;
    int32_t d22;
    int32_t d12;
};

struct osrad_rect {
    int y0;
    int y1;
    int x0;
    int x1;
};

struct osrad_stats {
    uint64_t sum;
    uint64_t squares;
};

struct osrad_stage_config {
    int H;
    int W;
    int T;
    int Qv;
    int Cc;
    struct osrad_rect rect;
    int edge_replicate;
    int rounding;
};

/* revision A truncates and has no EDGE_REPLICATE bit, revision B rounds and stores the bit */
enum osrad_revision {
    OSRAD_REVISION_A,
    OSRAD_REVISION_B
};

/* GEOMETRY register */
#define OSRAD_GEOMETRY_EDGE_REPLICATE 0x80000000u

uint32_t osrad_geometry_word(int H, int W, int edge_replicate);
void osrad_configure(struct osrad_stage_config *cfg, enum osrad_revision revision, uint32_t geometry);

/* units */
void osrad_gradient(uint16_t w[3][3], int32_t *gx, int32_t *gy);
void osrad_structure(int32_t gx[3][3], int32_t gy[3][3],
                     uint64_t *J11, int64_t *J12, uint64_t *J22);
void osrad_speckle(uint64_t J11, uint64_t J22, uint32_t Ic, uint32_t Qv,
                   uint32_t *qv, uint32_t *c1);
void osrad_eigen(uint64_t J11, int64_t J12, uint64_t J22,
                 int32_t *kappa, int32_t *cosq, int32_t *sinq);
int32_t osrad_along(int32_t c1, int32_t kappa, int32_t Cc);
struct osrad_tensor osrad_diffusion(int32_t c1, int32_t c2, int32_t cosq, int32_t sinq);
int64_t osrad_flux(uint16_t I[3][3], struct osrad_tensor t[3][3]);
uint16_t osrad_update(uint16_t I[3][3], struct osrad_tensor t[3][3],
                      int T, int rounding);
void osrad_statistics(const uint16_t *frame, int H, int W, const struct osrad_rect *rect,
                      struct osrad_stats *stats);

/* tensor memory word */
uint32_t osrad_tensor_word(struct osrad_tensor t);
struct osrad_tensor osrad_tensor_unpack(uint32_t word);

/* frames */
void osrad_frame(const struct osrad_stage_config *cfg, const uint16_t *in, uint16_t *out,
                 struct osrad_stats *stats);
void osrad_cascade(const struct osrad_stage_config *cfg0, const struct osrad_stage_config *cfg1,
                   const uint16_t *in, uint16_t *out0, uint16_t *out1,
                   struct osrad_stats *stats0, struct osrad_stats *stats1);

#endif
