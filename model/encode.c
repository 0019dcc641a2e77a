/* Palettes, block error, candidates, full search and packing */
#include <string.h>

#include "tce_model.h"

static const int etc2_modifier[8][2] = {
    { 2, 8 }, { 5, 17 }, { 9, 29 }, { 13, 42 },
    { 18, 60 }, { 24, 80 }, { 33, 106 }, { 47, 183 },
};

static const int astc_weight[4] = { 0, 21, 43, 64 };

static int clamp_byte(int value)
{
    if (value < 0)
        return 0;
    if (value > 255)
        return 255;
    return value;
}

static int signed3(uint32_t field)
{
    return (field & 4) ? (int)field - 8 : (int)field;
}

static int expand5(int c)
{
    if (tce_fault == FAULT_BASE_EXPAND)
        return c << 3;
    return (c << 3) | (c >> 2);
}

uint32_t tce_pixel_error(const uint8_t a[3], const uint8_t b[3])
{
    uint32_t sum = 0;

    for (int c = 0; c < 3; c++) {
        int d = a[c] - b[c];
        sum += (uint32_t)(d * d);
    }
    return sum;
}

/* ETC2 endpoint set: bits 47:16 hold block bits 63:32 */
int tce_etc2_subblock(uint64_t endpoints, int p)
{
    int flip = (int)((endpoints >> 16) & 1);
    int x = p & 3;
    int y = p >> 2;

    if (flip)
        return y < 2 ? 0 : 1;
    return x < 2 ? 0 : 1;
}

void tce_etc2_palettes(uint64_t endpoints, uint8_t palette[2][4][3])
{
    uint32_t top = (uint32_t)(endpoints >> 16);
    int base[2][3];
    int table[2];

    table[0] = (top >> 5) & 7;
    table[1] = (top >> 2) & 7;

    if (top & 2) {
        for (int c = 0; c < 3; c++) {
            int shift = 27 - 8 * c;
            int first = (top >> shift) & 31;
            int second = first + signed3((top >> (shift - 3)) & 7);

            base[0][c] = expand5(first);
            base[1][c] = expand5(second & 31);
        }
    } else {
        for (int c = 0; c < 3; c++) {
            int shift = 28 - 8 * c;

            base[0][c] = 17 * ((top >> shift) & 15);
            base[1][c] = 17 * ((top >> (shift - 4)) & 15);
        }
    }

    for (int s = 0; s < 2; s++) {
        int a = etc2_modifier[table[s]][0];
        int b = etc2_modifier[table[s]][1];
        int modifier[4] = { a, b, -a, -b };

        for (int i = 0; i < 4; i++)
            for (int c = 0; c < 3; c++)
                palette[s][i][c] = (uint8_t)clamp_byte(base[s][c] + modifier[i]);
    }
}

/* ASTC endpoint set: v0 in bits 47:40 down to v5 in bits 7:0 */
static int astc_value(uint64_t endpoints, int i)
{
    return (int)((endpoints >> (40 - 8 * i)) & 0xFF);
}

void tce_astc_palette(uint64_t endpoints, uint8_t palette[4][3])
{
    for (int c = 0; c < 3; c++) {
        uint32_t e0 = 257u * (uint32_t)astc_value(endpoints, 2 * c);
        uint32_t e1 = 257u * (uint32_t)astc_value(endpoints, 2 * c + 1);

        for (int i = 0; i < 4; i++) {
            uint32_t w = (uint32_t)astc_weight[i];
            uint32_t c16 = (e0 * (64 - w) + e1 * w + 32) / 64;

            palette[i][c] = (uint8_t)(c16 >> 8);
        }
    }
}

void tce_fit_block(int codec, uint64_t endpoints, const rgb_block *pixels, tce_fit *fit)
{
    uint8_t etc2[2][4][3];
    uint8_t astc[4][3];

    if (codec == CODEC_ETC2)
        tce_etc2_palettes(endpoints, etc2);
    else
        tce_astc_palette(endpoints, astc);

    fit->endpoints = endpoints;
    fit->error = 0;
    fit->position_ties = 0;

    for (int p = 0; p < 16; p++) {
        uint8_t (*palette)[3] = codec == CODEC_ETC2 ? etc2[tce_etc2_subblock(endpoints, p)] : astc;
        uint32_t error[4];
        uint32_t best;
        int index = 0;
        int equal = 0;

        for (int i = 0; i < 4; i++)
            error[i] = tce_pixel_error(pixels->rgb[p], palette[i]);
        best = error[0];
        for (int i = 1; i < 4; i++)
            if (error[i] < best)
                best = error[i];

        for (int i = 3; i >= 0; i--)
            if (error[i] == best) {
                equal++;
                if (tce_fault != FAULT_INDEX_HIGH || equal == 1)
                    index = i;
            }

        fit->index[p] = (uint8_t)index;
        fit->error += best;
        fit->position_ties += equal > 1;
    }
}

int tce_reusable(int codec, uint64_t endpoints)
{
    if (codec == CODEC_ETC2) {
        uint32_t top = (uint32_t)(endpoints >> 16);

        if (!(top & 2) || tce_fault == FAULT_OVERFLOW_REUSE)
            return 1;
        for (int c = 0; c < 3; c++) {
            int shift = 27 - 8 * c;
            int second = (int)((top >> shift) & 31) + signed3((top >> (shift - 3)) & 7);

            if (second < 0 || second > 31)
                return 0;
        }
        return 1;
    }

    return astc_value(endpoints, 1) + astc_value(endpoints, 3) + astc_value(endpoints, 5)
        >= astc_value(endpoints, 0) + astc_value(endpoints, 2) + astc_value(endpoints, 4);
}

/* Block statistics */
typedef struct {
    int min[3];
    int max[3];
    int mean[3];
    int half[4][3];
    int spread;
} block_stats;

enum { HALF_LEFT, HALF_RIGHT, HALF_TOP, HALF_BOTTOM };

static void gather_stats(const rgb_block *pixels, block_stats *stats)
{
    int sum[3] = { 0, 0, 0 };
    int half[4][3];

    memset(half, 0, sizeof half);
    for (int c = 0; c < 3; c++) {
        stats->min[c] = 255;
        stats->max[c] = 0;
    }

    for (int p = 0; p < 16; p++) {
        int x = p & 3;
        int y = p >> 2;

        for (int c = 0; c < 3; c++) {
            int value = pixels->rgb[p][c];

            if (value < stats->min[c])
                stats->min[c] = value;
            if (value > stats->max[c])
                stats->max[c] = value;
            sum[c] += value;
            half[x < 2 ? HALF_LEFT : HALF_RIGHT][c] += value;
            half[y < 2 ? HALF_TOP : HALF_BOTTOM][c] += value;
        }
    }

    stats->spread = 0;
    for (int c = 0; c < 3; c++) {
        int range = stats->max[c] - stats->min[c];

        if (range > stats->spread)
            stats->spread = range;
        stats->mean[c] = (sum[c] + 8) >> 4;
        for (int h = 0; h < 4; h++)
            stats->half[h][c] = (half[h][c] + 4) >> 3;
    }
}

static uint64_t etc2_candidate(const block_stats *stats, int c)
{
    int flip = c & 1;
    int t0 = stats->spread < 24 ? 0 : stats->spread < 64 ? 2 : 4;
    int table = t0 + (c >> 1);
    const int *m1 = stats->half[flip ? HALF_TOP : HALF_LEFT];
    const int *m2 = stats->half[flip ? HALF_BOTTOM : HALF_RIGHT];
    int b1[3], delta[3];
    int differential = 1;
    uint32_t top = ((uint32_t)table << 5) | ((uint32_t)table << 2) | (uint32_t)flip;

    for (int ch = 0; ch < 3; ch++) {
        int b2;

        b1[ch] = (m1[ch] + 4) >> 3;
        if (b1[ch] > 31)
            b1[ch] = 31;
        b2 = (m2[ch] + 4) >> 3;
        if (b2 > 31)
            b2 = 31;
        delta[ch] = b2 - b1[ch];
        if (delta[ch] < -4 || delta[ch] > 3)
            differential = 0;
    }

    if (differential) {
        top |= 2;
        for (int ch = 0; ch < 3; ch++) {
            int shift = 27 - 8 * ch;

            top |= (uint32_t)b1[ch] << shift;
            top |= (uint32_t)(delta[ch] & 7) << (shift - 3);
        }
    } else {
        for (int ch = 0; ch < 3; ch++) {
            int shift = 28 - 8 * ch;
            int c1 = (m1[ch] + 8) >> 4;
            int c2 = (m2[ch] + 8) >> 4;

            if (c1 > 15)
                c1 = 15;
            if (c2 > 15)
                c2 = 15;
            top |= (uint32_t)c1 << shift;
            top |= (uint32_t)c2 << (shift - 4);
        }
    }

    return (uint64_t)top << 16;
}

static uint64_t astc_candidate(const block_stats *stats, int c)
{
    int p[3], q[3];
    int sum_p = 0;
    int sum_q = 0;
    uint64_t endpoints = 0;

    for (int ch = 0; ch < 3; ch++) {
        int lo = stats->min[ch];
        int hi = stats->max[ch];
        int range = hi - lo;

        switch (c) {
        case 1:
        case 2:
        case 3: {
            int inset = range >> (5 - c);

            p[ch] = lo + inset;
            q[ch] = hi - inset;
            break;
        }
        case 4:
        case 5:
        case 6:
            p[ch] = ch == c - 4 ? hi : lo;
            q[ch] = ch == c - 4 ? lo : hi;
            break;
        case 7:
            p[ch] = stats->mean[ch];
            q[ch] = stats->mean[ch];
            break;
        default:
            p[ch] = lo;
            q[ch] = hi;
            break;
        }
        sum_p += p[ch];
        sum_q += q[ch];
    }

    for (int ch = 0; ch < 3; ch++) {
        int e0 = p[ch];
        int e1 = q[ch];

        if (sum_q < sum_p && tce_fault != FAULT_ASTC_UNORDERED) {
            e0 = q[ch];
            e1 = p[ch];
        }
        endpoints |= (uint64_t)e0 << (40 - 16 * ch);
        endpoints |= (uint64_t)e1 << (32 - 16 * ch);
    }
    return endpoints;
}

void tce_candidates(int codec, const rgb_block *pixels, uint64_t candidate[8])
{
    block_stats stats;

    gather_stats(pixels, &stats);
    for (int c = 0; c < 8; c++)
        candidate[c] = codec == CODEC_ETC2 ? etc2_candidate(&stats, c) : astc_candidate(&stats, c);
}

void tce_search(int codec, const rgb_block *pixels, tce_search_result *result)
{
    tce_fit fit;

    tce_candidates(codec, pixels, result->candidate);
    result->winner = 0;
    result->tied = 0;

    for (int c = 0; c < 8; c++) {
        int take = c == 0;

        tce_fit_block(codec, result->candidate[c], pixels, &fit);
        result->candidate_error[c] = fit.error;
        if (c > 0)
            take = tce_fault == FAULT_TIE_LATER ? fit.error <= result->fit.error
                                                : fit.error < result->fit.error;
        if (take) {
            result->fit = fit;
            result->winner = c;
        }
    }

    for (int c = result->winner + 1; c < 8; c++)
        if (result->candidate_error[c] == result->fit.error
            && result->candidate[c] != result->fit.endpoints)
            result->tied++;
}

uint64_t tce_record(const tce_fit *fit)
{
    uint32_t error = fit->error;

    if (tce_fault == FAULT_ERROR_WRAP)
        error &= 0xFFFF;
    else if (error > 0xFFFF)
        error = 0xFFFF;
    return (fit->endpoints & 0xFFFFFFFFFFFFull) << 16 | error;
}

static void set_bits(uint64_t block[2], int lsb, int width, uint64_t value)
{
    for (int i = 0; i < width; i++)
        if ((value >> i) & 1) {
            int bit = lsb + i;

            block[bit >> 6] |= 1ull << (bit & 63);
        }
}

void tce_pack(int codec, const tce_fit *fit, uint64_t block[2])
{
    block[0] = 0;
    block[1] = 0;

    if (codec == CODEC_ETC2) {
        uint32_t msb = 0;
        uint32_t lsb = 0;

        for (int p = 0; p < 16; p++) {
            int j = 4 * (p & 3) + (p >> 2);

            msb |= (uint32_t)(fit->index[p] >> 1) << j;
            lsb |= (uint32_t)(fit->index[p] & 1) << j;
        }
        block[0] = (fit->endpoints >> 16) << 32 | (uint64_t)msb << 16 | lsb;
        return;
    }

    set_bits(block, 0, 11, 0x042);
    set_bits(block, 13, 4, 8);
    for (int i = 0; i < 6; i++)
        set_bits(block, 17 + 8 * i, 8, (uint64_t)astc_value(fit->endpoints, i));
    for (int p = 0; p < 16; p++) {
        int low = fit->index[p] & 1;
        int high = fit->index[p] >> 1;

        if (tce_fault == FAULT_WEIGHT_SWAP) {
            int swap = low;

            low = high;
            high = swap;
        }
        set_bits(block, 127 - 2 * p, 1, (uint64_t)low);
        set_bits(block, 126 - 2 * p, 1, (uint64_t)high);
    }
}
