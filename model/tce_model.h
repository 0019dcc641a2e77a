/* Chalcedony-TCE bit-exact reference model */
#ifndef TCE_MODEL_H
#define TCE_MODEL_H

#include <stddef.h>
#include <stdint.h>

enum { CODEC_ETC2 = 0, CODEC_ASTC = 1 };

#define TCE_THRESHOLD_MAX 0x3FFFFFu
#define TCE_TAG_MASK      0xFFFFFu

/* Coefficient order kRY kRU kRV kGY kGU kGV kBY kBU kBV */
extern const int tce_bt709[9];

typedef struct {
    uint8_t y[16];
    uint8_t cb[4];
    uint8_t cr[4];
} ycbcr_block;

typedef struct {
    uint8_t rgb[16][3];
} rgb_block;

typedef struct {
    int codec;
    int history;
    int reuse;
    uint32_t threshold;
    int coef[9];
} tce_settings;

typedef struct {
    uint64_t endpoints;
    uint32_t error;
    uint8_t index[16];
    int position_ties;
} tce_fit;

typedef struct {
    tce_fit fit;
    int winner;
    int tied;
    uint64_t candidate[8];
    uint32_t candidate_error[8];
} tce_search_result;

/* Fault injection, used only to show that the self-checks fail */
enum {
    FAULT_NONE = 0,
    FAULT_ROUND_DOWN,
    FAULT_BASE_EXPAND,
    FAULT_OVERFLOW_REUSE,
    FAULT_TIE_LATER,
    FAULT_INDEX_HIGH,
    FAULT_ERROR_WRAP,
    FAULT_WEIGHT_SWAP,
    FAULT_ASTC_UNORDERED,
    FAULT_HIST_SKIP,
    FAULT_CODEC_REUSE,
    FAULT_RESET_REUSE,
    FAULT_LATE_KEEP,
    FAULT_EARLY_DISCARD,
    FAULT_THRESHOLD_STRICT,
    FAULT_COUNT
};

extern int tce_fault;
int tce_fault_parse(const char *name);
const char *tce_fault_name(int fault);

/* Colour conversion */
int tce_convert_sum(int k_y, int k_u, int k_v, int y, int u, int v);
uint8_t tce_round_saturate(int sum);
void tce_convert_block(const int coef[9], const ycbcr_block *in, rgb_block *out);

/* Palettes and error */
uint32_t tce_pixel_error(const uint8_t a[3], const uint8_t b[3]);
int tce_etc2_subblock(uint64_t endpoints, int p);
void tce_etc2_palettes(uint64_t endpoints, uint8_t palette[2][4][3]);
void tce_astc_palette(uint64_t endpoints, uint8_t palette[4][3]);
void tce_fit_block(int codec, uint64_t endpoints, const rgb_block *pixels, tce_fit *fit);
int tce_reusable(int codec, uint64_t endpoints);

/* Candidates, search and packing */
void tce_candidates(int codec, const rgb_block *pixels, uint64_t candidate[8]);
void tce_search(int codec, const rgb_block *pixels, tce_search_result *result);
uint64_t tce_record(const tce_fit *fit);
void tce_pack(int codec, const tce_fit *fit, uint64_t block[2]);

/* Frames and the history stream */
typedef struct {
    tce_settings settings;
    int program;
    int core_reset;
    int apb_reset;
    uint32_t abort_after;
    uint32_t blocks;
    uint32_t records;
    ycbcr_block *pixels;
    uint32_t *tags;
    uint64_t *history;
} tce_frame;

typedef struct {
    uint64_t block[2];
    uint64_t record;
    uint32_t tag;
    int reused;
    int aborted;
    uint32_t frame;
    int consumed;
    int tied;
    int position_ties;
} tce_beat;

typedef struct {
    uint32_t frames;
    int after_reset;
    int codec;
    int discard;
    uint64_t *record;
    uint8_t *last;
    size_t head;
    size_t tail;
    size_t size;
} tce_stream;

void tce_stream_init(tce_stream *stream);
void tce_stream_free(tce_stream *stream);
int tce_reuse_active(const tce_stream *stream, const tce_frame *frame);
void tce_stream_frame(tce_stream *stream, const tce_frame *frame, tce_beat *beats);

/* Vector files */
int tce_write_vectors(const char *folder, const char *generator,
                      const tce_frame *frames, uint32_t frame_count,
                      const tce_beat *beats);

#endif
