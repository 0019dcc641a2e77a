/* Turns a case description into test vectors through the C model */
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "tce_model.h"
#include "generate.h"

#define MAX_TOKENS    32
#define MAX_OVERRIDES 64
#define MAX_EXPECTS   8
#define MAX_FRAMES    256

typedef struct {
    char key[32];
    char value[160];
} token;

typedef struct {
    int line;
    int count;
    token item[MAX_TOKENS];
    int override_count;
    uint32_t override_index[MAX_OVERRIDES];
    uint64_t override_value[MAX_OVERRIDES];
    int expect_count;
    token expect[MAX_EXPECTS];
} frame_text;

typedef struct {
    const char *path;
    frame_text text[MAX_FRAMES];
    int count;
} case_text;

static const char *case_path = "";

static void fail(int line, const char *format, ...)
{
    va_list args;

    fprintf(stderr, "%s:%d: ", case_path, line);
    va_start(args, format);
    vfprintf(stderr, format, args);
    va_end(args);
    fputc('\n', stderr);
    exit(1);
}

static void *allocate(size_t size)
{
    void *memory = calloc(1, size ? size : 1);

    if (!memory) {
        fprintf(stderr, "generate: out of memory\n");
        exit(2);
    }
    return memory;
}

/* Seeded generator, identical on every host */
static uint64_t next_random(uint64_t *state)
{
    uint64_t z = (*state += 0x9E3779B97F4A7C15ull);

    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static int random_below(uint64_t *state, int limit)
{
    return limit <= 1 ? 0 : (int)(next_random(state) % (uint64_t)limit);
}

static int random_range(uint64_t *state, int lo, int hi)
{
    return lo + random_below(state, hi - lo + 1);
}

/* Case text */
static void tokenize(char *line, int number, frame_text *text, int first)
{
    char *word = strtok(line, " \t\r\n");

    for (int i = 0; word; i++, word = strtok(NULL, " \t\r\n")) {
        char *equal;
        token *t;

        if (i < first)
            continue;
        if (text->count == MAX_TOKENS)
            fail(number, "too many settings on one line");
        equal = strchr(word, '=');
        if (!equal || equal == word || strlen(equal + 1) == 0)
            fail(number, "expected key=value, found '%s'", word);
        t = &text->item[text->count++];
        *equal = 0;
        if (strlen(word) >= sizeof t->key || strlen(equal + 1) >= sizeof t->value)
            fail(number, "setting too long");
        strcpy(t->key, word);
        strcpy(t->value, equal + 1);
    }
}

static const char *lookup(const frame_text *text, const char *key)
{
    for (int i = 0; i < text->count; i++)
        if (strcmp(text->item[i].key, key) == 0)
            return text->item[i].value;
    return NULL;
}

static long parse_number(const char *value, int line, long lo, long hi)
{
    char *end;
    long number = strtol(value, &end, 0);

    if (*end || end == value || number < lo || number > hi)
        fail(line, "'%s' is not a number in %ld to %ld", value, lo, hi);
    return number;
}

static void check_keys(const frame_text *text)
{
    static const char *const known[] = {
        "program", "codec", "history", "records", "reuse", "threshold", "coef",
        "reset", "abort", "blocks", "width", "picture", "seed", "time", "level",
        "amplitude", NULL,
    };

    for (int i = 0; i < text->count; i++) {
        int found = 0;

        for (int k = 0; known[k]; k++)
            found |= strcmp(text->item[i].key, known[k]) == 0;
        if (!found)
            fail(text->line, "unknown setting '%s'", text->item[i].key);
    }
}

/* Random traffic expands into ordinary frame lines */
static void expand_random(case_text *desc, const frame_text *directive)
{
    static const char *const pictures[] = { "noise", "edges", "gradient", "flat", "ties",
                                            "scene", "scene", "scene", "scene", "same", "same" };
    static const char *const thresholds[] = { "0", "200", "2000", "8000", "30000", "max" };
    uint64_t state;
    int frames;
    int budget;
    int codec = 0;
    int time = 0;
    int history_on = 0;
    int previous_blocks = 0;
    int width = 1;
    int scene_seed;
    const char *value;

    value = lookup(directive, "seed");
    state = value ? (uint64_t)parse_number(value, directive->line, 0, 1L << 30) : 1;
    value = lookup(directive, "frames");
    frames = value ? (int)parse_number(value, directive->line, 1, MAX_FRAMES) : 10;
    value = lookup(directive, "blocks");
    budget = value ? (int)parse_number(value, directive->line, 1, 1 << 20) : 500;
    scene_seed = random_range(&state, 1, 1000);

    for (int f = 0; f < frames; f++) {
        char line[1024];
        int left = frames - f;
        int blocks;
        int program = f == 0 || random_below(&state, 100) < 85;
        int reset = random_below(&state, 100);
        int length;

        if (desc->count == MAX_FRAMES)
            fail(directive->line, "too many frames");

        blocks = random_below(&state, 10) == 0 ? 1
                                               : random_range(&state, 1, 2 * budget / left);
        if (blocks > budget - (left - 1))
            blocks = budget - (left - 1);
        if (blocks < 1)
            blocks = 1;
        budget -= blocks;

        if (f == 0 || random_below(&state, 100) < 30)
            width = random_range(&state, 1, 12);
        length = snprintf(line, sizeof line, "blocks=%d width=%d", blocks, width);

        if (reset < 8 && f > 0)
            length += snprintf(line + length, sizeof line - length, " reset=core");
        else if (reset < 14 && f > 0)
            length += snprintf(line + length, sizeof line - length, " reset=apb");

        if (program) {
            int history = random_below(&state, 100);
            int records = blocks;

            if (random_below(&state, 100) < 15)
                codec ^= 1;
            history_on = f > 0 && history < 85;
            if (history_on && random_below(&state, 100) < 20)
                records = random_below(&state, 2) ? random_range(&state, 1, blocks)
                                                  : random_range(&state, blocks, 2 * blocks + 3);
            length += snprintf(line + length, sizeof line - length,
                               " codec=%s history=%s reuse=%s threshold=%s",
                               codec ? "astc" : "etc2",
                               !history_on ? "none" : history < 75 ? "previous" : "random",
                               random_below(&state, 100) < 75 ? "on" : "off",
                               thresholds[random_below(&state, 6)]);
            if (history_on)
                length += snprintf(line + length, sizeof line - length, " records=%d", records);

            switch (random_below(&state, 5)) {
            case 0:
                length += snprintf(line + length, sizeof line - length, " coef=bt709");
                break;
            case 1: {
                int coef[9];

                for (int k = 0; k < 9; k++)
                    coef[k] = tce_bt709[k] + random_range(&state, -96, 96);
                length += snprintf(line + length, sizeof line - length,
                                   " coef=%d,%d,%d,%d,%d,%d,%d,%d,%d", coef[0], coef[1],
                                   coef[2], coef[3], coef[4], coef[5], coef[6], coef[7],
                                   coef[8]);
                break;
            }
            case 2:
                if (random_below(&state, 3) == 0) {
                    int coef[9];

                    for (int k = 0; k < 9; k++)
                        coef[k] = random_range(&state, -4096, 4095);
                    length += snprintf(line + length, sizeof line - length,
                                       " coef=%d,%d,%d,%d,%d,%d,%d,%d,%d", coef[0], coef[1],
                                       coef[2], coef[3], coef[4], coef[5], coef[6], coef[7],
                                       coef[8]);
                }
                break;
            default:
                break;
            }
        } else {
            length += snprintf(line + length, sizeof line - length, " program=no");
        }

        if (blocks >= 2 && random_below(&state, 100) < 10)
            length += snprintf(line + length, sizeof line - length, " abort=%d",
                               random_range(&state, 1, blocks - 1));

        {
            const char *picture = pictures[random_below(&state, 11)];

            if (strcmp(picture, "same") == 0 && previous_blocks == 0)
                picture = "scene";
            time += random_range(&state, 0, 1);
            length += snprintf(line + length, sizeof line - length,
                               " picture=%s seed=%d time=%d", picture,
                               strcmp(picture, "scene") == 0 ? scene_seed
                                                             : random_range(&state, 1, 999),
                               time);
        }
        previous_blocks = blocks;

        if ((size_t)length >= sizeof line)
            fail(directive->line, "random frame line too long");

        {
            frame_text *text = &desc->text[desc->count++];

            memset(text, 0, sizeof *text);
            text->line = directive->line;
            tokenize(line, directive->line, text, 0);
        }
    }
}

static void read_case(const char *path, case_text *desc)
{
    FILE *file = fopen(path, "r");
    char line[2048];
    int number = 0;

    if (!file) {
        perror(path);
        exit(1);
    }
    desc->path = path;
    desc->count = 0;

    while (fgets(line, sizeof line, file)) {
        char copy[2048];
        char *hash = strchr(line, '#');
        char *word;

        number++;
        if (hash)
            *hash = 0;
        strcpy(copy, line);
        word = strtok(copy, " \t\r\n");
        if (!word)
            continue;

        if (strcmp(word, "frame") == 0) {
            frame_text *text;

            if (desc->count == MAX_FRAMES)
                fail(number, "too many frames");
            text = &desc->text[desc->count++];
            memset(text, 0, sizeof *text);
            text->line = number;
            tokenize(line, number, text, 1);
            check_keys(text);
        } else if (strcmp(word, "random") == 0) {
            frame_text directive;

            memset(&directive, 0, sizeof directive);
            directive.line = number;
            tokenize(line, number, &directive, 1);
            expand_random(desc, &directive);
        } else if (strcmp(word, "record") == 0) {
            char *index = strtok(NULL, " \t\r\n");
            char *value = strtok(NULL, " \t\r\n");
            frame_text *text;
            char *end;

            if (desc->count == 0 || !index || !value || strtok(NULL, " \t\r\n"))
                fail(number, "expected 'record INDEX HEX' after a frame");
            text = &desc->text[desc->count - 1];
            if (text->override_count == MAX_OVERRIDES)
                fail(number, "too many records");
            text->override_index[text->override_count] =
                (uint32_t)parse_number(index, number, 0, TCE_TAG_MASK);
            text->override_value[text->override_count] = strtoull(value, &end, 16);
            if (*end || strlen(value) != 16)
                fail(number, "record value must have 16 hex digits");
            text->override_count++;
        } else if (strcmp(word, "expect") == 0) {
            frame_text *text;
            frame_text expect;

            if (desc->count == 0)
                fail(number, "expect before the first frame");
            text = &desc->text[desc->count - 1];
            memset(&expect, 0, sizeof expect);
            tokenize(line, number, &expect, 1);
            for (int i = 0; i < expect.count; i++) {
                if (text->expect_count == MAX_EXPECTS)
                    fail(number, "too many expectations");
                text->expect[text->expect_count++] = expect.item[i];
            }
        } else {
            fail(number, "unknown line '%s'", word);
        }
    }
    fclose(file);
    if (desc->count == 0)
        fail(number, "no frames");
}

/* Pictures */
typedef struct {
    int width;
    int height;
    uint8_t *luma;
    uint8_t *cb;
    uint8_t *cr;
} planes;

static uint8_t byte(int value)
{
    return (uint8_t)(value < 0 ? 0 : value > 255 ? 255 : value);
}

static void paint_gradient(planes *image, uint64_t seed)
{
    int w = image->width;
    int h = image->height;
    int offset = (int)(seed % 32);

    for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++)
            image->luma[y * w + x] = byte(16 + offset + 200 * (x + y) / (w + h > 2 ? w + h - 2 : 1));
    for (int y = 0; y < h / 2; y++)
        for (int x = 0; x < w / 2; x++) {
            image->cb[y * w / 2 + x] = byte(64 + offset + 128 * x / (w / 2 > 1 ? w / 2 - 1 : 1));
            image->cr[y * w / 2 + x] = byte(192 - offset - 128 * y / (h / 2 > 1 ? h / 2 - 1 : 1));
        }
}

static void paint_noise(planes *image, uint64_t seed, int amplitude)
{
    uint64_t state = seed * 7919 + 17;
    int w = image->width;
    int h = image->height;

    for (int i = 0; i < w * h; i++)
        image->luma[i] = byte(128 + random_range(&state, -amplitude, amplitude));
    for (int i = 0; i < w * h / 4; i++) {
        image->cb[i] = byte(128 + random_range(&state, -amplitude, amplitude));
        image->cr[i] = byte(128 + random_range(&state, -amplitude, amplitude));
    }
}

static int edge_region(const int line[4][3], int x, int y)
{
    int region = 0;

    for (int k = 0; k < 4; k++)
        if (line[k][0] * x + line[k][1] * y > line[k][2])
            region |= 1 << k;
    return region;
}

static void paint_edges(planes *image, uint64_t seed)
{
    uint64_t state = seed * 104729 + 3;
    int w = image->width;
    int h = image->height;
    int line[4][3];
    uint8_t colour[16][3];

    for (int k = 0; k < 4; k++) {
        int x0 = random_below(&state, w);
        int y0 = random_below(&state, h);

        line[k][0] = random_range(&state, -64, 64);
        line[k][1] = random_range(&state, -64, 64);
        line[k][2] = line[k][0] * x0 + line[k][1] * y0;
    }
    for (int r = 0; r < 16; r++) {
        colour[r][0] = (uint8_t)random_range(&state, 16, 235);
        colour[r][1] = (uint8_t)random_range(&state, 40, 216);
        colour[r][2] = (uint8_t)random_range(&state, 40, 216);
    }

    for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++)
            image->luma[y * w + x] = colour[edge_region(line, x, y)][0];
    for (int y = 0; y < h / 2; y++)
        for (int x = 0; x < w / 2; x++) {
            int r = edge_region(line, 2 * x, 2 * y);

            image->cb[y * w / 2 + x] = colour[r][1];
            image->cr[y * w / 2 + x] = colour[r][2];
        }
}

/* Still background with a textured patch, a moving disc and a moving bar */
static void scene_pixel(uint64_t seed, int time, int w, int h, int x, int y, int out[3])
{
    uint64_t state = seed * 6364136223846793005ull + 1;
    int patch_x = random_below(&state, w / 2 + 1);
    int patch_y = random_below(&state, h / 2 + 1);
    int disc_x = random_below(&state, w) + time * random_range(&state, -3, 3);
    int disc_y = random_below(&state, h) + time * random_range(&state, 1, 3);
    int radius = random_range(&state, 6, 12);
    int bar_x = random_below(&state, w) + 5 * time;
    int dx = x - disc_x % (w + 2 * radius);
    int dy = y - disc_y % (h + 2 * radius);
    int bar = (x - bar_x % (w + 8) + w + 8) % (w + 8);

    out[0] = 40 + 120 * x / (w > 1 ? w : 1) + 40 * y / (h > 1 ? h : 1);
    out[1] = 110 + 20 * y / (h > 1 ? h : 1);
    out[2] = 120 + 16 * x / (w > 1 ? w : 1);

    if (x >= patch_x && x < patch_x + w / 3 && y >= patch_y && y < patch_y + h / 4) {
        out[0] = ((x >> 2) ^ (y >> 2)) & 1 ? 200 : 60;
        out[1] = 90;
        out[2] = 170;
    }
    if (dx * dx + dy * dy < radius * radius) {
        out[0] = ((dx + dy + 64) >> 2) & 1 ? 210 : 150;
        out[1] = 100;
        out[2] = 200;
    }
    if (bar < 4) {
        out[0] = 30 + 10 * bar;
        out[1] = 160;
        out[2] = 80;
    }
}

static void paint_scene(planes *image, uint64_t seed, int time)
{
    int w = image->width;
    int h = image->height;
    int value[3];

    for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++) {
            scene_pixel(seed, time, w, h, x, y, value);
            image->luma[y * w + x] = byte(value[0]);
        }
    for (int y = 0; y < h / 2; y++)
        for (int x = 0; x < w / 2; x++) {
            scene_pixel(seed, time, w, h, 2 * x, 2 * y, value);
            image->cb[y * w / 2 + x] = byte(value[1]);
            image->cr[y * w / 2 + x] = byte(value[2]);
        }
}

/* Grey level that converts exactly to a target value, if there is one */
static int luma_for(const int coef[9], int target)
{
    for (int y = 0; y < 256; y++) {
        ycbcr_block probe;
        rgb_block rgb;

        memset(&probe, 0, sizeof probe);
        memset(probe.cb, 128, sizeof probe.cb);
        memset(probe.cr, 128, sizeof probe.cr);
        memset(probe.y, y, sizeof probe.y);
        tce_convert_block(coef, &probe, &rgb);
        if (rgb.rgb[0][0] == target && rgb.rgb[0][1] == target && rgb.rgb[0][2] == target)
            return y;
    }
    return -1;
}

/* Blocks built so that candidates or palette positions tie */
static void tie_block(const int coef[9], uint64_t seed, uint32_t index, ycbcr_block *block)
{
    uint64_t state = seed * 1000003 + index * 7 + 1;
    int kind = (int)(index % 6);

    memset(block->cb, 128, sizeof block->cb);
    memset(block->cr, 128, sizeof block->cr);

    switch (kind) {
    case 0: {
        /* Flat grey on a 5-bit base level: palette positions 0 and 2 tie */
        int level = random_range(&state, 2, 29);
        int y = luma_for(coef, (level << 3) | (level >> 2));

        memset(block->y, y < 0 ? random_range(&state, 16, 235) : y, sizeof block->y);
        break;
    }
    case 1:
    case 5:
        /* Symmetric under transpose: both flips give the same error */
        for (int y = 0; y < 4; y++)
            for (int x = 0; x <= y; x++) {
                int value = kind == 1 ? random_range(&state, 16, 235)
                                      : (x + y < 3 ? 60 : 190) + random_range(&state, 0, 3);

                block->y[4 * y + x] = (uint8_t)value;
                block->y[4 * x + y] = (uint8_t)value;
            }
        block->cb[0] = (uint8_t)random_range(&state, 64, 192);
        block->cr[0] = (uint8_t)random_range(&state, 64, 192);
        block->cb[1] = block->cb[2] = (uint8_t)random_range(&state, 64, 192);
        block->cr[1] = block->cr[2] = (uint8_t)random_range(&state, 64, 192);
        block->cb[3] = (uint8_t)random_range(&state, 64, 192);
        block->cr[3] = (uint8_t)random_range(&state, 64, 192);
        break;
    case 2: {
        /* Cb and Cr swap between quadrant pairs, so G and B swap with matched coefficients */
        int a = random_range(&state, 40, 216);
        int b = random_range(&state, 40, 216);
        int c = random_range(&state, 40, 216);
        int d = random_range(&state, 40, 216);

        int luma = random_range(&state, 40, 200);

        for (int y = 0; y < 4; y++)
            for (int x = 0; x < 2; x++) {
                int value = luma + random_range(&state, -4, 4);

                block->y[4 * y + x] = (uint8_t)value;
                block->y[4 * y + x + 2] = (uint8_t)value;
            }
        block->cb[0] = (uint8_t)a;
        block->cr[0] = (uint8_t)b;
        block->cb[1] = (uint8_t)b;
        block->cr[1] = (uint8_t)a;
        block->cb[2] = (uint8_t)c;
        block->cr[2] = (uint8_t)d;
        block->cb[3] = (uint8_t)d;
        block->cr[3] = (uint8_t)c;
        break;
    }
    case 3:
        /* Near white or black, where clamping merges palette colours */
        for (int p = 0; p < 16; p++)
            block->y[p] = (uint8_t)(index & 8 ? random_range(&state, 232, 255)
                                              : random_range(&state, 0, 20));
        break;
    default: {
        /* Two grey levels, often midway between palette colours */
        int lo = random_range(&state, 30, 200);
        int step = 2 * random_range(&state, 1, 12);

        for (int p = 0; p < 16; p++)
            block->y[p] = (uint8_t)(lo + (random_below(&state, 2) ? step : 0));
        break;
    }
    }
}

typedef struct {
    uint32_t blocks;
    ycbcr_block *block;
} picture;

static void cut_blocks(const planes *image, int width_blocks, picture *out)
{
    for (uint32_t b = 0; b < out->blocks; b++) {
        int bx = (int)(b % (uint32_t)width_blocks);
        int by = (int)(b / (uint32_t)width_blocks);
        ycbcr_block *block = &out->block[b];

        for (int p = 0; p < 16; p++) {
            int x = 4 * bx + (p & 3);
            int y = 4 * by + (p >> 2);

            block->y[p] = image->luma[y * image->width + x];
        }
        for (int q = 0; q < 4; q++) {
            int x = 2 * bx + (q & 1);
            int y = 2 * by + (q >> 1);

            block->cb[q] = image->cb[y * image->width / 2 + x];
            block->cr[q] = image->cr[y * image->width / 2 + x];
        }
    }
}

static void make_picture(const frame_text *text, uint32_t blocks, int width,
                         const int coef[9], const picture *previous, picture *out)
{
    const char *kind = lookup(text, "picture");
    const char *value;
    uint64_t seed = 1;
    int time = 0;
    planes image;

    if (!kind)
        fail(text->line, "picture missing");
    value = lookup(text, "seed");
    if (value)
        seed = (uint64_t)parse_number(value, text->line, 0, 1L << 30);
    value = lookup(text, "time");
    if (value)
        time = (int)parse_number(value, text->line, 0, 100000);

    out->blocks = blocks;
    out->block = allocate(blocks * sizeof *out->block);

    if (strcmp(kind, "same") == 0) {
        if (!previous || previous->blocks == 0)
            fail(text->line, "picture=same needs an earlier frame");
        for (uint32_t b = 0; b < blocks; b++)
            out->block[b] = previous->block[b % previous->blocks];
        return;
    }

    if (strcmp(kind, "ties") == 0) {
        for (uint32_t b = 0; b < blocks; b++)
            tie_block(coef, seed, b, &out->block[b]);
        return;
    }

    image.width = 4 * width;
    image.height = 4 * (int)((blocks + (uint32_t)width - 1) / (uint32_t)width);
    image.luma = allocate((size_t)image.width * (size_t)image.height);
    image.cb = allocate((size_t)image.width * (size_t)image.height / 4);
    image.cr = allocate((size_t)image.width * (size_t)image.height / 4);

    if (strcmp(kind, "flat") == 0) {
        int level[3] = { 128, 128, 128 };

        value = lookup(text, "level");
        if (value && sscanf(value, "%d,%d,%d", &level[0], &level[1], &level[2]) != 3)
            fail(text->line, "level must be Y,Cb,Cr");
        memset(image.luma, byte(level[0]), (size_t)image.width * (size_t)image.height);
        memset(image.cb, byte(level[1]), (size_t)image.width * (size_t)image.height / 4);
        memset(image.cr, byte(level[2]), (size_t)image.width * (size_t)image.height / 4);
    } else if (strcmp(kind, "gradient") == 0) {
        paint_gradient(&image, seed);
    } else if (strcmp(kind, "noise") == 0) {
        value = lookup(text, "amplitude");
        paint_noise(&image, seed, value ? (int)parse_number(value, text->line, 0, 255) : 128);
    } else if (strcmp(kind, "edges") == 0) {
        paint_edges(&image, seed);
    } else if (strcmp(kind, "scene") == 0) {
        paint_scene(&image, seed, time);
    } else {
        fail(text->line, "unknown picture '%s'", kind);
    }

    cut_blocks(&image, width, out);
    free(image.luma);
    free(image.cb);
    free(image.cr);
}

/* Settings */
static void default_settings(tce_settings *s)
{
    memset(s, 0, sizeof *s);
    memcpy(s->coef, tce_bt709, sizeof s->coef);
}

static void parse_coef(const char *value, int line, int coef[9])
{
    char copy[160];
    char *part;

    if (strcmp(value, "bt709") == 0) {
        memcpy(coef, tce_bt709, 9 * sizeof *coef);
        return;
    }
    strcpy(copy, value);
    part = strtok(copy, ",");
    for (int k = 0; k < 9; k++) {
        if (!part)
            fail(line, "coef needs nine values");
        coef[k] = (int)parse_number(part, line, -4096, 4095);
        part = strtok(NULL, ",");
    }
    if (part)
        fail(line, "coef needs nine values");
}

static int on_off(const char *value, int line)
{
    if (strcmp(value, "on") == 0)
        return 1;
    if (strcmp(value, "off") == 0)
        return 0;
    fail(line, "expected on or off, found '%s'", value);
    return 0;
}

enum { SOURCE_NONE, SOURCE_PREVIOUS, SOURCE_RANDOM, SOURCE_FRAME };

static int history_source(const char *value, int line)
{
    if (strcmp(value, "none") == 0)
        return SOURCE_NONE;
    if (strcmp(value, "previous") == 0)
        return SOURCE_PREVIOUS;
    if (strcmp(value, "random") == 0)
        return SOURCE_RANDOM;
    if (strncmp(value, "frame:", 6) == 0)
        return SOURCE_FRAME;
    fail(line, "history must be none, previous, random or frame:N");
    return SOURCE_NONE;
}

/* Expectations on the result of a frame */
static int check_expect(const frame_text *text, const tce_frame *frame, const tce_beat *beats)
{
    int missed = 0;

    uint32_t reused = 0;
    uint32_t tied = 0;
    uint32_t position = 0;

    for (uint32_t i = 0; i < frame->blocks; i++) {
        reused += (uint32_t)beats[i].reused;
        tied += beats[i].tied > 0;
        position += beats[i].position_ties > 0;
    }

    for (int e = 0; e < text->expect_count; e++) {
        const token *t = &text->expect[e];
        uint32_t count;
        uint32_t total = frame->blocks;
        int good;

        if (strcmp(t->key, "reused") == 0)
            count = reused;
        else if (strcmp(t->key, "searched") == 0)
            count = frame->blocks - reused;
        else if (strcmp(t->key, "ties") == 0)
            count = tied;
        else if (strcmp(t->key, "position_ties") == 0)
            count = position;
        else
            fail(text->line, "unknown expectation '%s'", t->key);

        if (strcmp(t->value, "all") == 0)
            good = count == total;
        else if (strcmp(t->value, "none") == 0)
            good = count == 0;
        else if (strcmp(t->value, "some") == 0)
            good = count > 0 && count < total;
        else if (strcmp(t->value, "any") == 0)
            good = count > 0;
        else
            good = count == (uint32_t)parse_number(t->value, text->line, 0, 1 << 20);

        if (!good) {
            fprintf(stderr, "%s:%d: expected %s=%s, found %u of %u\n", case_path, text->line,
                    t->key, t->value, count, total);
            missed++;
        }
    }
    return missed;
}

int generate_case(const char *path, const char *folder, const char *generator, int quiet)
{
    static case_text desc;
    tce_frame *frames;
    tce_beat **beats;
    picture *pictures;
    tce_settings registers;
    tce_settings core;
    tce_stream stream;
    tce_beat *all;
    uint32_t total = 0;
    uint32_t blocks = 0;
    int width = 16;
    int missed = 0;
    int status;

    case_path = path;
    read_case(path, &desc);

    frames = allocate((size_t)desc.count * sizeof *frames);
    beats = allocate((size_t)desc.count * sizeof *beats);
    pictures = allocate((size_t)desc.count * sizeof *pictures);
    default_settings(&registers);
    default_settings(&core);
    tce_stream_init(&stream);

    for (int f = 0; f < desc.count; f++) {
        const frame_text *text = &desc.text[f];
        tce_frame *frame = &frames[f];
        const char *value;
        const char *reset = lookup(text, "reset");
        int source;
        int program = 1;
        int origin = -1;
        uint64_t seed = 1;

        value = lookup(text, "program");
        if (value) {
            if (strcmp(value, "no") != 0 && strcmp(value, "yes") != 0)
                fail(text->line, "program must be yes or no");
            program = strcmp(value, "yes") == 0;
        }
        frame->program = program;

        if (reset) {
            if (strcmp(reset, "core") == 0)
                frame->core_reset = 1;
            else if (strcmp(reset, "apb") == 0)
                frame->apb_reset = 1;
            else if (strcmp(reset, "both") == 0)
                frame->core_reset = frame->apb_reset = 1;
            else
                fail(text->line, "reset must be core, apb or both");
        }
        if (frame->core_reset && frame->apb_reset && !program)
            fail(text->line, "reset=both needs program, because the order of the two resets is open");

        /* Register and core settings */
        if (frame->apb_reset)
            default_settings(&registers);
        if (frame->core_reset)
            core = registers;

        if (program) {
            value = lookup(text, "codec");
            if (value) {
                if (strcmp(value, "etc2") == 0)
                    registers.codec = CODEC_ETC2;
                else if (strcmp(value, "astc") == 0)
                    registers.codec = CODEC_ASTC;
                else
                    fail(text->line, "codec must be etc2 or astc");
            }
            value = lookup(text, "history");
            if (value)
                registers.history = history_source(value, text->line) != SOURCE_NONE;
            value = lookup(text, "reuse");
            if (value)
                registers.reuse = on_off(value, text->line);
            value = lookup(text, "coef");
            if (value)
                parse_coef(value, text->line, registers.coef);
            core = registers;
        } else {
            static const char *const settings_keys[] = { "codec", "reuse", "threshold", "coef", NULL };

            for (int k = 0; settings_keys[k]; k++)
                if (lookup(text, settings_keys[k]))
                    fail(text->line, "%s needs program=yes", settings_keys[k]);
        }

        value = lookup(text, "history");
        source = value ? history_source(value, text->line)
                       : core.history ? SOURCE_PREVIOUS : SOURCE_NONE;
        if ((source != SOURCE_NONE) != core.history)
            fail(text->line, "history=%s disagrees with the settings in use", value);

        /* Blocks and picture */
        value = lookup(text, "blocks");
        if (value)
            frame->blocks = (uint32_t)parse_number(value, text->line, 1, TCE_TAG_MASK);
        else if (f > 0)
            frame->blocks = frames[f - 1].blocks;
        else
            fail(text->line, "blocks missing");
        value = lookup(text, "width");
        if (value)
            width = (int)parse_number(value, text->line, 1, 1024);
        make_picture(text, frame->blocks, (uint32_t)width > frame->blocks ? (int)frame->blocks : width,
                     core.coef, f > 0 ? &pictures[f - 1] : NULL, &pictures[f]);
        frame->pixels = pictures[f].block;

        frame->tags = allocate(frame->blocks * sizeof *frame->tags);
        for (uint32_t i = 0; i < frame->blocks; i++)
            frame->tags[i] = (i * 0x9E3B1u + (uint32_t)f * 0x3C6EFu + 0x2545Fu) & TCE_TAG_MASK;

        value = lookup(text, "abort");
        if (value)
            frame->abort_after = (uint32_t)parse_number(value, text->line, 1, (long)frame->blocks - 1);

        /* History stream */
        value = lookup(text, "records");
        if (source == SOURCE_NONE) {
            if (value || text->override_count)
                fail(text->line, "records need a history stream");
            frame->records = 0;
        } else {
            frame->records = value ? (uint32_t)parse_number(value, text->line, 1, TCE_TAG_MASK)
                                   : frame->blocks;
            frame->history = allocate(frame->records * sizeof *frame->history);
            value = lookup(text, "seed");
            if (value)
                seed = (uint64_t)parse_number(value, text->line, 0, 1L << 30);
            if (source == SOURCE_PREVIOUS) {
                if (f == 0)
                    fail(text->line, "history=previous needs an earlier frame");
                origin = f - 1;
            } else if (source == SOURCE_FRAME) {
                origin = (int)parse_number(lookup(text, "history") + 6, text->line, 0, f - 1);
            }
            for (uint32_t i = 0; i < frame->records; i++) {
                if (origin >= 0) {
                    frame->history[i] = beats[origin][i % frames[origin].blocks].record;
                } else {
                    uint64_t state = seed * 31337 + i;

                    /* An ETC2 endpoint set always has bits 15:0 clear */
                    frame->history[i] = next_random(&state);
                    if (core.codec == CODEC_ETC2)
                        frame->history[i] &= ~0xFFFF0000ull;
                }
            }
            for (int o = 0; o < text->override_count; o++) {
                if (text->override_index[o] >= frame->records)
                    fail(text->line, "record %u beyond the stream", text->override_index[o]);
                frame->history[text->override_index[o]] = text->override_value[o];
            }
        }

        /* Threshold, which may follow a history record */
        value = lookup(text, "threshold");
        if (value && program) {
            if (strcmp(value, "max") == 0) {
                registers.threshold = TCE_THRESHOLD_MAX;
            } else if (strncmp(value, "record:", 7) == 0) {
                uint32_t index = (uint32_t)parse_number(value + 7, text->line, 0, TCE_TAG_MASK);

                if (index >= frame->records)
                    fail(text->line, "threshold record beyond the stream");
                registers.threshold = (uint32_t)(frame->history[index] & 0xFFFF);
            } else {
                registers.threshold = (uint32_t)parse_number(value, text->line, 0, TCE_THRESHOLD_MAX);
            }
            core = registers;
        }
        frame->settings = core;

        /* Model */
        beats[f] = allocate(frame->blocks * sizeof **beats);
        {
            int active = tce_reuse_active(&stream, frame);
            uint32_t reused = 0;
            uint32_t tied = 0;
            uint32_t position = 0;

            tce_stream_frame(&stream, frame, beats[f]);
            for (uint32_t i = 0; i < frame->blocks; i++) {
                reused += (uint32_t)beats[f][i].reused;
                tied += beats[f][i].tied > 0;
                position += beats[f][i].position_ties > 0;
            }
            if (!quiet)
                printf("  frame %2d  %s  blocks %4u  records %4u  reuse %s  threshold %7u"
                       "  reused %4u  searched %4u  ties %3u  position ties %3u%s%s%s\n",
                       f, core.codec ? "astc" : "etc2", frame->blocks, frame->records,
                       active ? "active  " : "inactive", core.threshold, reused,
                       frame->blocks - reused, tied, position,
                       frame->core_reset ? "  core reset" : "",
                       frame->apb_reset ? "  apb reset" : "",
                       frame->abort_after ? "  abort" : "");
        }
        missed += check_expect(text, frame, beats[f]);

        /* An abort resets the core, which copies the registers at release */
        if (frame->abort_after)
            core = registers;
        blocks += frame->blocks;
    }

    all = allocate(blocks * sizeof *all);
    for (int f = 0; f < desc.count; f++) {
        memcpy(all + total, beats[f], frames[f].blocks * sizeof *all);
        total += frames[f].blocks;
    }

    status = folder ? tce_write_vectors(folder, generator, frames, (uint32_t)desc.count, all) : 0;
    if (missed) {
        fprintf(stderr, "%s: %d expectations not met\n", path, missed);
        status = -1;
    }
    if (!quiet)
        printf("  %d frames, %u blocks\n", desc.count, blocks);

    for (int f = 0; f < desc.count; f++) {
        free(frames[f].tags);
        free(frames[f].history);
        free(pictures[f].block);
        free(beats[f]);
    }
    free(all);
    free(frames);
    free(beats);
    free(pictures);
    tce_stream_free(&stream);
    return status;
}
