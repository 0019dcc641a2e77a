/* Frame sequencing, history stream and reuse decision */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "tce_model.h"

int tce_fault = FAULT_NONE;

static const char *const fault_names[FAULT_COUNT] = {
    "none",
    "round_down",
    "base_expand",
    "overflow_reuse",
    "tie_later",
    "index_high",
    "error_wrap",
    "weight_swap",
    "astc_unordered",
    "hist_skip",
    "codec_reuse",
    "reset_reuse",
    "late_keep",
    "early_discard",
    "threshold_strict",
};

int tce_fault_parse(const char *name)
{
    for (int i = 0; i < FAULT_COUNT; i++)
        if (strcmp(name, fault_names[i]) == 0)
            return i;
    return -1;
}

const char *tce_fault_name(int fault)
{
    return fault >= 0 && fault < FAULT_COUNT ? fault_names[fault] : "?";
}

void tce_stream_init(tce_stream *stream)
{
    memset(stream, 0, sizeof *stream);
    stream->after_reset = 1;
    stream->codec = -1;
}

void tce_stream_free(tce_stream *stream)
{
    free(stream->record);
    free(stream->last);
    memset(stream, 0, sizeof *stream);
}

static void fifo_push(tce_stream *stream, uint64_t record, int last)
{
    if (stream->tail == stream->size) {
        size_t size = stream->size ? 2 * stream->size : 1024;

        stream->record = realloc(stream->record, size * sizeof *stream->record);
        stream->last = realloc(stream->last, size);
        if (!stream->record || !stream->last) {
            fprintf(stderr, "model: out of memory\n");
            exit(2);
        }
        stream->size = size;
    }
    stream->record[stream->tail] = record;
    stream->last[stream->tail] = (uint8_t)last;
    stream->tail++;
}

static void fifo_flush(tce_stream *stream)
{
    stream->head = 0;
    stream->tail = 0;
}

int tce_reuse_active(const tce_stream *stream, const tce_frame *frame)
{
    const tce_settings *s = &frame->settings;
    int after_reset = stream->after_reset || frame->core_reset;
    int same_codec = stream->codec == s->codec;

    if (tce_fault == FAULT_RESET_REUSE)
        after_reset = 0;
    if (tce_fault == FAULT_CODEC_REUSE)
        same_codec = 1;
    return s->reuse && s->history && !after_reset && same_codec;
}

void tce_stream_frame(tce_stream *stream, const tce_frame *frame, tce_beat *beats)
{
    const tce_settings *s = &frame->settings;
    int active = tce_reuse_active(stream, frame);
    int reading = s->history && !(tce_fault == FAULT_HIST_SKIP && !active);
    int ended = 0;

    /* A core reset empties the banks and restarts the stream at a frame boundary */
    if (frame->core_reset)
        fifo_flush(stream);

    if (s->history && !stream->discard)
        for (uint32_t i = 0; i < frame->records; i++)
            fifo_push(stream, frame->history[i], i + 1 == frame->records);
    stream->discard = 0;

    for (uint32_t i = 0; i < frame->blocks; i++) {
        tce_beat *beat = &beats[i];
        rgb_block pixels;
        tce_fit fit;
        int consumed = 0;
        uint64_t record = 0;
        uint64_t endpoints;

        tce_convert_block(s->coef, &frame->pixels[i], &pixels);

        if (reading && !ended && stream->head < stream->tail) {
            record = stream->record[stream->head];
            ended = stream->last[stream->head];
            stream->head++;
            consumed = 1;
        }

        memset(beat, 0, sizeof *beat);
        beat->consumed = consumed;

        /* Bits 15:0 of an ETC2 endpoint set are not part of the block, so they are cleared */
        endpoints = record >> 16;
        if (s->codec == CODEC_ETC2)
            endpoints &= ~0xFFFFull;

        if (active && consumed && tce_reusable(s->codec, endpoints)) {
            int pass;

            tce_fit_block(s->codec, endpoints, &pixels, &fit);
            pass = tce_fault == FAULT_THRESHOLD_STRICT ? fit.error < s->threshold
                                                       : fit.error <= s->threshold;
            if (pass) {
                beat->reused = 1;
                beat->position_ties = fit.position_ties;
            }
        }

        if (!beat->reused) {
            tce_search_result result;

            tce_search(s->codec, &pixels, &result);
            fit = result.fit;
            beat->tied = result.tied;
            beat->position_ties = fit.position_ties;
        }

        tce_pack(s->codec, &fit, beat->block);
        beat->record = tce_record(&fit);
        beat->tag = frame->tags[i];
        beat->aborted = frame->abort_after != 0;
        beat->frame = stream->frames;
    }

    /* Late end: drop the surplus up to and including the frame's last record */
    if (reading && !ended && tce_fault != FAULT_LATE_KEEP)
        while (stream->head < stream->tail) {
            int last = stream->last[stream->head];

            stream->head++;
            if (last)
                break;
        }

    if (stream->head == stream->tail)
        fifo_flush(stream);

    if (tce_fault == FAULT_EARLY_DISCARD && reading && ended && frame->records < frame->blocks)
        stream->discard = 1;

    /* The media engine restarts both streams after an abort */
    if (frame->abort_after)
        fifo_flush(stream);

    stream->codec = s->codec;
    stream->after_reset = frame->abort_after != 0;
    stream->frames++;
}
