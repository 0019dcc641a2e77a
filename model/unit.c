/* Directed checks of the model against figures worked by hand from the specification */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "tce_model.h"

static int failures;

static void expect_u64(const char *check, const char *what, uint64_t seen, uint64_t wanted)
{
    if (seen != wanted) {
        failures++;
        printf("FAIL %s: %s is %llx, expected %llx\n", check, what, (unsigned long long)seen,
               (unsigned long long)wanted);
    }
}

static void expect_true(const char *check, const char *what, int condition)
{
    if (!condition) {
        failures++;
        printf("FAIL %s: %s\n", check, what);
    }
}

static void grey(ycbcr_block *block, int luma)
{
    memset(block->y, luma, sizeof block->y);
    memset(block->cb, 128, sizeof block->cb);
    memset(block->cr, 128, sizeof block->cr);
}

static void fill_rgb(rgb_block *block, int p, int r, int g, int b)
{
    block->rgb[p][0] = (uint8_t)r;
    block->rgb[p][1] = (uint8_t)g;
    block->rgb[p][2] = (uint8_t)b;
}

static void check_conversion(void)
{
    const char *name = "conversion";
    int ramp[9] = { 512, 0, 0, 0, 0, 0, 0, 0, 0 };
    ycbcr_block in;
    rgb_block out;

    /* Examples of the specification */
    expect_u64(name, "sR for Y 235", (uint64_t)tce_convert_sum(1192, 0, 1836, 219, 0, 0), 261048);
    grey(&in, 235);
    tce_convert_block(tce_bt709, &in, &out);
    expect_u64(name, "R for Y 235", out.rgb[0][0], 255);
    expect_u64(name, "sB for Y 16 Cb 16", (uint64_t)(int64_t)tce_convert_sum(1192, 2163, 0, 0, -112, 0),
               (uint64_t)(int64_t)-242256);
    grey(&in, 16);
    memset(in.cb, 16, sizeof in.cb);
    tce_convert_block(tce_bt709, &in, &out);
    expect_u64(name, "B for Y 16 Cb 16", out.rgb[5][2], 0);

    /* Halves round to even: 0.5, 1.0, 1.5, 2.5 and just above 0.5 */
    expect_u64(name, "round 512", tce_round_saturate(512), 0);
    expect_u64(name, "round 1024", tce_round_saturate(1024), 1);
    expect_u64(name, "round 1536", tce_round_saturate(1536), 2);
    expect_u64(name, "round 2560", tce_round_saturate(2560), 2);
    expect_u64(name, "round 513", tce_round_saturate(513), 1);
    expect_u64(name, "round 261120", tce_round_saturate(261120), 255);
    expect_u64(name, "round 261632", tce_round_saturate(261632), 255);
    grey(&in, 19);
    tce_convert_block(ramp, &in, &out);
    expect_u64(name, "R for kRY 512 and y 3", out.rgb[0][0], 2);

    /* Chroma quadrant 1 covers x 2 to 3, y 0 to 1 */
    grey(&in, 126);
    in.cb[1] = 150;
    tce_convert_block(tce_bt709, &in, &out);
    expect_u64(name, "B of pixel 3", out.rgb[3][2], 175);
    expect_u64(name, "G of pixel 6", out.rgb[6][1], 123);
    expect_u64(name, "B of pixel 4", out.rgb[4][2], 128);
    expect_u64(name, "B of pixel 11", out.rgb[11][2], 128);
    expect_u64(name, "R of pixel 3", out.rgb[3][0], 128);
}

static void check_flat_grey(void)
{
    const char *name = "flat grey";
    ycbcr_block in;
    rgb_block rgb;
    tce_search_result result;
    uint64_t block[2];

    /* Y 102 converts to grey 100 */
    grey(&in, 102);
    tce_convert_block(tce_bt709, &in, &rgb);
    expect_u64(name, "grey level", rgb.rgb[9][1], 100);

    tce_search(CODEC_ETC2, &rgb, &result);
    expect_u64(name, "ETC2 candidate 0", result.candidate[0], 0x686868020000ull);
    expect_u64(name, "ETC2 winner", (uint64_t)result.winner, 0);
    expect_u64(name, "ETC2 error", result.fit.error, 48);
    tce_pack(CODEC_ETC2, &result.fit, block);
    expect_u64(name, "ETC2 block", block[0], 0x68686802FFFFFFFFull);
    expect_u64(name, "ETC2 block high half", block[1], 0);
    expect_u64(name, "ETC2 record", tce_record(&result.fit), 0x6868680200000030ull);

    tce_search(CODEC_ASTC, &rgb, &result);
    expect_u64(name, "ASTC candidate 0", result.candidate[0], 0x646464646464ull);
    expect_u64(name, "ASTC error", result.fit.error, 0);
    tce_pack(CODEC_ASTC, &result.fit, block);
    expect_u64(name, "ASTC block low half", block[0], 0xC8C8C8C8C8C90042ull);
    expect_u64(name, "ASTC block high half", block[1], 0);
}

static void check_candidate_ties(void)
{
    const char *name = "candidate ties";
    ycbcr_block in;
    rgb_block rgb;
    tce_search_result result;

    /* Flat block: candidate 1 differs from 0 only in the flip bit */
    grey(&in, 102);
    tce_convert_block(tce_bt709, &in, &rgb);
    tce_search(CODEC_ETC2, &rgb, &result);
    expect_u64(name, "ETC2 candidate 1 error", result.candidate_error[1], 48);
    expect_u64(name, "ETC2 winner flip bit", (result.fit.endpoints >> 16) & 1, 0);

    /* Pixels that map onto each other when G and B swap, so 5 and 6 tie */
    for (int p = 0; p < 16; p++) {
        static const int colour[4][3] = { { 40, 200, 40 }, { 200, 40, 200 },
                                          { 40, 40, 200 }, { 200, 200, 40 } };
        const int *c = colour[p & 3];

        fill_rgb(&rgb, p, c[0], c[1], c[2]);
    }
    tce_search(CODEC_ASTC, &rgb, &result);
    expect_u64(name, "ASTC candidate 5 against 6", result.candidate_error[5],
               result.candidate_error[6]);
    expect_u64(name, "ASTC winner", (uint64_t)result.winner, 5);
    expect_u64(name, "ASTC endpoints", result.fit.endpoints, 0x28C8C82828C8ull);
}

static void check_position_ties(void)
{
    const char *name = "palette position ties";
    ycbcr_block in;
    rgb_block rgb;
    tce_search_result result;
    uint64_t block[2];

    /* White: base 255 clamps positions 0 and 1 to the same colour */
    grey(&in, 235);
    tce_convert_block(tce_bt709, &in, &rgb);
    tce_search(CODEC_ETC2, &rgb, &result);
    tce_pack(CODEC_ETC2, &result.fit, block);
    expect_u64(name, "white ETC2 block", block[0], 0xF8F8F80200000000ull);

    /* Grey 107 sits on its base, equally far from +2 and -2 */
    grey(&in, 108);
    tce_convert_block(tce_bt709, &in, &rgb);
    expect_u64(name, "grey level", rgb.rgb[0][0], 107);
    tce_search(CODEC_ETC2, &rgb, &result);
    tce_pack(CODEC_ETC2, &result.fit, block);
    expect_u64(name, "grey 107 ETC2 block", block[0], 0x6868680200000000ull);
    expect_u64(name, "grey 107 error", result.fit.error, 192);
}

static void check_astc_layout(void)
{
    const char *name = "ASTC layout";
    rgb_block rgb;
    tce_search_result result;
    uint64_t block[2];
    uint64_t candidate[8];

    /* Levels 0, 84, 171 and 255 are the four palette colours of 0 and 255 */
    for (int p = 0; p < 16; p++) {
        static const int level[4] = { 0, 84, 171, 255 };

        fill_rgb(&rgb, p, level[p & 3], level[p & 3], level[p & 3]);
    }
    tce_search(CODEC_ASTC, &rgb, &result);
    expect_u64(name, "error", result.fit.error, 0);
    tce_pack(CODEC_ASTC, &result.fit, block);
    expect_u64(name, "block high half", block[1], 0x2727272700000001ull);
    expect_u64(name, "block low half", block[0], 0xFE01FE01FE010042ull);

    /* Candidate 4 swaps red, and the sums put Q first */
    for (int p = 0; p < 16; p++)
        fill_rgb(&rgb, p, p & 1 ? 250 : 0, p & 2 ? 110 : 100, p & 2 ? 110 : 100);
    tce_candidates(CODEC_ASTC, &rgb, candidate);
    expect_u64(name, "candidate 4", candidate[4], 0x00FA6E646E64ull);
    expect_true(name, "candidate 4 is reusable", tce_reusable(CODEC_ASTC, candidate[4]));
}

static void check_saturation(void)
{
    const char *name = "record saturation";
    rgb_block rgb;
    tce_search_result result;

    for (int p = 0; p < 16; p++) {
        static const int colour[4][3] = { { 255, 0, 0 }, { 0, 255, 0 }, { 0, 0, 255 }, { 255, 255, 255 } };
        const int *c = colour[(p + (p >> 2)) & 3];

        fill_rgb(&rgb, p, c[0], c[1], c[2]);
    }
    tce_search(CODEC_ETC2, &rgb, &result);
    expect_true(name, "block error above 65,535", result.fit.error > 0xFFFF);
    expect_u64(name, "record error", tce_record(&result.fit) & 0xFFFF, 0xFFFF);
}

/* Frame sequences */
typedef struct {
    tce_frame frame[8];
    ycbcr_block pixels[8][8];
    uint32_t tags[8][8];
    uint64_t history[8][8];
    tce_beat beats[8][8];
    int count;
} sequence;

static tce_frame *add_frame(sequence *s, int codec, int history, int reuse, uint32_t threshold,
                            const int *levels, int blocks)
{
    tce_frame *f = &s->frame[s->count];

    memset(f, 0, sizeof *f);
    f->settings.codec = codec;
    f->settings.history = history;
    f->settings.reuse = reuse;
    f->settings.threshold = threshold;
    memcpy(f->settings.coef, tce_bt709, sizeof f->settings.coef);
    f->program = 1;
    f->blocks = (uint32_t)blocks;
    f->records = history ? (uint32_t)blocks : 0;
    f->pixels = s->pixels[s->count];
    f->tags = s->tags[s->count];
    f->history = s->history[s->count];
    for (int i = 0; i < blocks; i++) {
        grey(&f->pixels[i], levels[i]);
        f->tags[i] = (uint32_t)(16 * s->count + i);
    }
    s->count++;
    return f;
}

/* History of frame n from the output of frame n - 1 */
static void take_previous(sequence *s, tce_frame *f)
{
    int previous = (int)(f - s->frame) - 1;

    for (uint32_t i = 0; i < f->records; i++)
        f->history[i] = s->beats[previous][i % s->frame[previous].blocks].record;
}

static void run(sequence *s, int from, tce_stream *stream)
{
    for (int n = from; n < s->count; n++)
        tce_stream_frame(stream, &s->frame[n], s->beats[n]);
}

static int reused_count(const sequence *s, int n)
{
    int count = 0;

    for (uint32_t i = 0; i < s->frame[n].blocks; i++)
        count += s->beats[n][i].reused;
    return count;
}

static void check_overflow_record(void)
{
    const char *name = "overflowing record";
    static sequence s;
    static const int levels[3] = { 102, 102, 102 };
    tce_stream stream;
    tce_frame *f;

    memset(&s, 0, sizeof s);
    tce_stream_init(&stream);
    add_frame(&s, CODEC_ETC2, 0, 0, 0, levels, 3);
    run(&s, 0, &stream);

    /* R1' 31 with dR +1 is T mode, dR 0 is fine, and dR -4 with R1' 2 underflows */
    f = add_frame(&s, CODEC_ETC2, 1, 1, TCE_THRESHOLD_MAX, levels, 3);
    f->history[0] = 0xF980800200000000ull;
    f->history[1] = 0xF880800200000000ull;
    f->history[2] = 0x1480800200000000ull;
    run(&s, 1, &stream);
    expect_u64(name, "T-mode record reused", (uint64_t)s.beats[1][0].reused, 0);
    expect_u64(name, "valid record reused", (uint64_t)s.beats[1][1].reused, 1);
    expect_u64(name, "underflowing record reused", (uint64_t)s.beats[1][2].reused, 0);
    expect_u64(name, "search result instead", s.beats[1][0].record, 0x6868680200000030ull);
    expect_true(name, "reusable test", !tce_reusable(CODEC_ETC2, 0xF98080020000ull));

    /* ASTC record with v1 + v3 + v5 below v0 + v2 + v4 */
    add_frame(&s, CODEC_ASTC, 0, 0, 0, levels, 3);
    f = add_frame(&s, CODEC_ASTC, 1, 1, TCE_THRESHOLD_MAX, levels, 3);
    f->history[0] = 0xC80AC80AC80A0000ull;
    f->history[1] = 0x0AC80AC80AC80000ull;
    f->history[2] = 0x6464646464640000ull;
    run(&s, 2, &stream);
    expect_u64(name, "unordered ASTC record reused", (uint64_t)s.beats[3][0].reused, 0);
    expect_u64(name, "ordered ASTC record reused", (uint64_t)s.beats[3][1].reused, 1);
    expect_u64(name, "equal sums reused", (uint64_t)s.beats[3][2].reused, 1);
    tce_stream_free(&stream);
}

static void check_reuse_on_off(void)
{
    const char *name = "reuse on, off, on";
    static sequence s;
    static const int first[3] = { 60, 120, 180 };
    static const int second[3] = { 200, 30, 90 };
    static const int third[3] = { 150, 150, 150 };
    tce_stream stream;

    memset(&s, 0, sizeof s);
    tce_stream_init(&stream);
    add_frame(&s, CODEC_ETC2, 0, 0, 0, first, 3);
    run(&s, 0, &stream);
    take_previous(&s, add_frame(&s, CODEC_ETC2, 1, 0, TCE_THRESHOLD_MAX, second, 3));
    run(&s, 1, &stream);
    take_previous(&s, add_frame(&s, CODEC_ETC2, 1, 1, TCE_THRESHOLD_MAX, third, 3));
    run(&s, 2, &stream);

    expect_u64(name, "reused with reuse off", (uint64_t)reused_count(&s, 1), 0);
    expect_u64(name, "reused in the third frame", (uint64_t)reused_count(&s, 2), 3);
    for (int i = 0; i < 3; i++)
        expect_u64(name, "endpoints of the second frame's record", s.beats[2][i].record >> 16,
                   s.beats[1][i].record >> 16);
    tce_stream_free(&stream);
}

static void check_reuse_forced_off(void)
{
    const char *name = "reuse forced off";
    static sequence s;
    static const int levels[2] = { 80, 160 };
    tce_stream stream;
    tce_frame *f;

    memset(&s, 0, sizeof s);
    tce_stream_init(&stream);

    /* First frame of the stream */
    f = add_frame(&s, CODEC_ETC2, 1, 1, TCE_THRESHOLD_MAX, levels, 2);
    f->history[0] = 0x6868680200000000ull;
    f->history[1] = 0x6868680200000000ull;
    run(&s, 0, &stream);
    expect_u64(name, "reused in the first frame", (uint64_t)reused_count(&s, 0), 0);

    /* Codec change with records that would pass as ASTC, then the same codec */
    f = add_frame(&s, CODEC_ASTC, 1, 1, TCE_THRESHOLD_MAX, levels, 2);
    f->history[0] = 0x6464646464640000ull;
    f->history[1] = 0x0AC80AC80AC80000ull;
    run(&s, 1, &stream);
    expect_u64(name, "reused after a codec change", (uint64_t)reused_count(&s, 1), 0);
    take_previous(&s, add_frame(&s, CODEC_ASTC, 1, 1, TCE_THRESHOLD_MAX, levels, 2));
    run(&s, 2, &stream);
    expect_u64(name, "reused with the same codec", (uint64_t)reused_count(&s, 2), 2);

    /* Core reset between frames, and an abort */
    f = add_frame(&s, CODEC_ASTC, 1, 1, TCE_THRESHOLD_MAX, levels, 2);
    f->core_reset = 1;
    take_previous(&s, f);
    run(&s, 3, &stream);
    expect_u64(name, "reused after a core reset", (uint64_t)reused_count(&s, 3), 0);
    f = add_frame(&s, CODEC_ASTC, 1, 1, TCE_THRESHOLD_MAX, levels, 2);
    f->abort_after = 1;
    take_previous(&s, f);
    run(&s, 4, &stream);
    expect_u64(name, "reused before the abort", (uint64_t)reused_count(&s, 4), 2);
    take_previous(&s, add_frame(&s, CODEC_ASTC, 1, 1, TCE_THRESHOLD_MAX, levels, 2));
    run(&s, 5, &stream);
    expect_u64(name, "reused after an abort", (uint64_t)reused_count(&s, 5), 0);
    tce_stream_free(&stream);
}

static void check_history_ends(void)
{
    const char *name = "history ends";
    static sequence s;
    static const int levels[4] = { 70, 110, 150, 190 };
    tce_stream stream;
    tce_frame *f;

    memset(&s, 0, sizeof s);
    tce_stream_init(&stream);
    add_frame(&s, CODEC_ETC2, 0, 0, 0, levels, 4);
    run(&s, 0, &stream);

    /* Early end after two records */
    f = add_frame(&s, CODEC_ETC2, 1, 1, TCE_THRESHOLD_MAX, levels, 4);
    f->records = 2;
    take_previous(&s, f);
    run(&s, 1, &stream);
    expect_u64(name, "block 1 reused", (uint64_t)s.beats[1][1].reused, 1);
    expect_u64(name, "block 2 consumed", (uint64_t)s.beats[1][2].consumed, 0);
    expect_u64(name, "block 2 reused", (uint64_t)s.beats[1][2].reused, 0);
    take_previous(&s, add_frame(&s, CODEC_ETC2, 1, 1, TCE_THRESHOLD_MAX, levels, 4));
    run(&s, 2, &stream);
    expect_u64(name, "reused after an early end", (uint64_t)reused_count(&s, 2), 4);

    /* Late end: two surplus records, each one that is never reusable */
    f = add_frame(&s, CODEC_ETC2, 1, 1, TCE_THRESHOLD_MAX, levels, 4);
    take_previous(&s, f);
    f->records = 6;
    f->history[4] = 0xF980800200000000ull;
    f->history[5] = 0xF980800200000000ull;
    run(&s, 3, &stream);
    expect_u64(name, "reused in the late frame", (uint64_t)reused_count(&s, 3), 4);
    take_previous(&s, add_frame(&s, CODEC_ETC2, 1, 1, TCE_THRESHOLD_MAX, levels, 4));
    run(&s, 4, &stream);
    expect_u64(name, "reused after a late end", (uint64_t)reused_count(&s, 4), 4);
    tce_stream_free(&stream);
}

static void check_threshold(void)
{
    const char *name = "threshold";
    static sequence s;
    static const int levels[1] = { 102 };
    tce_stream stream;

    memset(&s, 0, sizeof s);
    tce_stream_init(&stream);
    add_frame(&s, CODEC_ETC2, 0, 0, 0, levels, 1);
    run(&s, 0, &stream);
    take_previous(&s, add_frame(&s, CODEC_ETC2, 1, 1, 48, levels, 1));
    run(&s, 1, &stream);
    take_previous(&s, add_frame(&s, CODEC_ETC2, 1, 1, 47, levels, 1));
    run(&s, 2, &stream);
    expect_u64(name, "reused at the threshold", (uint64_t)s.beats[1][0].reused, 1);
    expect_u64(name, "reused above the threshold", (uint64_t)s.beats[2][0].reused, 0);
    tce_stream_free(&stream);
}

int main(int argc, char **argv)
{
    static const struct {
        const char *name;
        void (*run)(void);
    } checks[] = {
        { "conversion", check_conversion },
        { "flat grey", check_flat_grey },
        { "candidate ties", check_candidate_ties },
        { "palette position ties", check_position_ties },
        { "ASTC layout", check_astc_layout },
        { "record saturation", check_saturation },
        { "overflowing record", check_overflow_record },
        { "reuse on, off, on", check_reuse_on_off },
        { "reuse forced off", check_reuse_forced_off },
        { "history ends", check_history_ends },
        { "threshold", check_threshold },
    };

    if (argc == 3 && strcmp(argv[1], "--fault") == 0) {
        tce_fault = tce_fault_parse(argv[2]);
        if (tce_fault < 0) {
            fprintf(stderr, "unknown fault '%s'\n", argv[2]);
            return 2;
        }
    } else if (argc != 1) {
        fprintf(stderr, "usage: tce_unit [--fault NAME]\n");
        return 2;
    }

    for (size_t i = 0; i < sizeof checks / sizeof checks[0]; i++) {
        int before = failures;

        checks[i].run();
        printf("%s %s\n", failures == before ? "pass" : "FAIL", checks[i].name);
    }

    if (failures) {
        printf("UNIT FAIL: %d findings%s%s\n", failures, tce_fault ? " with fault " : "",
               tce_fault ? tce_fault_name(tce_fault) : "");
        return 1;
    }
    printf("UNIT PASS\n");
    return 0;
}
