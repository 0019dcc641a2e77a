/* Command line of the model */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "tce_model.h"
#include "generate.h"

static void usage(void)
{
    fprintf(stderr,
            "usage: tce_model [--fault NAME] vectors CASE FOLDER\n"
            "       tce_model [--fault NAME] block etc2|astc PIX_TDATA [K1,...,K9]\n");
    exit(2);
}

static int hex_digit(int c)
{
    if (c >= '0' && c <= '9')
        return c - '0';
    if (c >= 'a' && c <= 'f')
        return c - 'a' + 10;
    if (c >= 'A' && c <= 'F')
        return c - 'A' + 10;
    return -1;
}

/* Prints every step of one block, for comparison with the RTL units */
static int explain_block(int codec, const char *data, const char *coef_text)
{
    uint8_t bytes[24];
    ycbcr_block in;
    rgb_block rgb;
    int coef[9];
    tce_search_result result;
    uint64_t block[2];

    if (strlen(data) != 48) {
        fprintf(stderr, "PIX_TDATA must have 48 hex digits\n");
        return 2;
    }
    for (int i = 0; i < 24; i++) {
        int high = hex_digit(data[2 * i]);
        int low = hex_digit(data[2 * i + 1]);

        if (high < 0 || low < 0) {
            fprintf(stderr, "PIX_TDATA is not hex\n");
            return 2;
        }
        bytes[23 - i] = (uint8_t)(high << 4 | low);
    }
    memcpy(in.y, bytes, 16);
    memcpy(in.cb, bytes + 16, 4);
    memcpy(in.cr, bytes + 20, 4);

    memcpy(coef, tce_bt709, sizeof coef);
    if (coef_text && sscanf(coef_text, "%d,%d,%d,%d,%d,%d,%d,%d,%d", &coef[0], &coef[1],
                            &coef[2], &coef[3], &coef[4], &coef[5], &coef[6], &coef[7],
                            &coef[8]) != 9) {
        fprintf(stderr, "coefficients must be nine integers\n");
        return 2;
    }

    tce_convert_block(coef, &in, &rgb);
    printf("rgb");
    for (int p = 0; p < 16; p++)
        printf(" %02x%02x%02x", rgb.rgb[p][2], rgb.rgb[p][1], rgb.rgb[p][0]);
    printf("\n");

    tce_search(codec, &rgb, &result);
    for (int c = 0; c < 8; c++)
        printf("candidate %d endpoints %012llx error %u%s\n", c,
               (unsigned long long)result.candidate[c], result.candidate_error[c],
               c == result.winner ? " winner" : "");
    tce_pack(codec, &result.fit, block);
    printf("block %016llx%016llx\nrecord %016llx\n", (unsigned long long)block[1],
           (unsigned long long)block[0], (unsigned long long)tce_record(&result.fit));
    return 0;
}

int main(int argc, char **argv)
{
    int arg = 1;

    if (arg + 1 < argc && strcmp(argv[arg], "--fault") == 0) {
        tce_fault = tce_fault_parse(argv[arg + 1]);
        if (tce_fault < 0) {
            fprintf(stderr, "unknown fault '%s'\n", argv[arg + 1]);
            return 2;
        }
        arg += 2;
    }
    if (arg >= argc)
        usage();

    if (strcmp(argv[arg], "vectors") == 0 && arg + 3 == argc) {
        char generator[1024];
        const char *name = strrchr(argv[arg + 1], '/');

        snprintf(generator, sizeof generator, "make -C model vectors from tests/cases/%s",
                 name ? name + 1 : argv[arg + 1]);
        printf("%s\n", argv[arg + 1]);
        return generate_case(argv[arg + 1], argv[arg + 2], generator, 0) ? 1 : 0;
    }

    if (strcmp(argv[arg], "block") == 0 && (arg + 3 == argc || arg + 4 == argc)) {
        int codec = strcmp(argv[arg + 1], "astc") == 0 ? CODEC_ASTC : CODEC_ETC2;

        if (strcmp(argv[arg + 1], "astc") != 0 && strcmp(argv[arg + 1], "etc2") != 0)
            usage();
        return explain_block(codec, argv[arg + 2], arg + 4 == argc ? argv[arg + 3] : NULL);
    }

    usage();
    return 2;
}
