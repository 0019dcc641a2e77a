/* YCbCr to RGB8 conversion */
#include "tce_model.h"

const int tce_bt709[9] = { 1192, 0, 1836, 1192, -218, -546, 1192, 2163, 0 };

int tce_convert_sum(int k_y, int k_u, int k_v, int y, int u, int v)
{
    return k_y * y + k_u * u + k_v * v;
}

/* Convergent rounding of a sum with 10 fractional bits */
uint8_t tce_round_saturate(int sum)
{
    int q = sum >> 10;
    int f = sum & 0x3FF;

    if (tce_fault != FAULT_ROUND_DOWN) {
        if (f > 512 || (f == 512 && (q & 1)))
            q++;
    }

    if (q < 0)
        return 0;
    if (q > 255)
        return 255;
    return (uint8_t)q;
}

void tce_convert_block(const int coef[9], const ycbcr_block *in, rgb_block *out)
{
    for (int p = 0; p < 16; p++) {
        int x = p & 3;
        int y = p >> 2;
        int q = 2 * (y >> 1) + (x >> 1);
        int luma = in->y[p] - 16;
        int u = in->cb[q] - 128;
        int v = in->cr[q] - 128;

        for (int c = 0; c < 3; c++) {
            const int *k = &coef[3 * c];
            out->rgb[p][c] = tce_round_saturate(tce_convert_sum(k[0], k[1], k[2], luma, u, v));
        }
    }
}
