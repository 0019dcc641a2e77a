C reference model
=================

The C model in ``model/`` computes, bit for bit, every egress beat that the
macro must produce for a sequence of frames. It follows the specification
step by step: colour conversion, the ETC2 and ASTC palettes, the pixel and
block error, the reuse test, the eight candidates and the full search, the
packing of the block and the history record, the history stream with its
early and late ends, and the rules that force reuse off. From release 1.1 it
also gives the frame statistics that ``FRAME_REUSED`` and ``FRAME_SEARCHED``
must hold after each frame. The testbench compares every beat of the RTL with
the model's vectors, so a disagreement between the two is settled against the
specification.

The model has no notion of time. It works frame by frame and block by block
in input order, and the result of a block never depends on stream timing,
as the specification requires.

Files
-----

====================================  ==========================================
File                                  Content
====================================  ==========================================
``model/tce_model.h``                 types and functions of the model
``model/convert.c``                   YCbCr to RGB8 conversion
``model/encode.c``                    palettes, error, candidates, search, packing
``model/stream.c``                    frames, history stream, reuse decision
``model/writer.c``                    vector files
``model/main.c``                      command line (``tce_model``)
``model/unit.c``                      directed checks (``tce_unit``)
``model/check.c``                     vector checker and decoders (``tce_check``)
``model/sweep.case``                  wide random sweep for the self-check
``tests/cases/*.case``                case descriptions
``tests/cases/generate.c``            case reader, pictures, settings tracking
``tb/vectors/NAME/``                  generated vectors, one folder a case
====================================  ==========================================

``check.c`` shares no source with the model. It has its own conversion and
its own ETC2 and ASTC decoders, written from the Khronos Data Format
Specification, so a misreading of the format in the model does not hide
itself.

Building and running
--------------------

Everything builds with gcc into ``build/model/``:

=================================  ==========================================
Command                            Result
=================================  ==========================================
``make -C model model``            the three programs
``make -C model vectors``          regenerates ``tb/vectors/`` from the cases
``make -C model check``            all self-checks, ends with MODEL CHECK PASS
``make -C model check-bad``        every bad input, ends with MODEL CHECK-BAD PASS
=================================  ==========================================

To regenerate the vectors after a change to the model or to a case, we run
``make -C model vectors`` and then ``make -C model check``, and commit the
cases and ``tb/vectors/`` together. The generator prints one line per frame
with the reuse outcome, the number of search blocks whose winner tied with a
later candidate, and the number of blocks with a tie between palette
positions.

For comparisons with a single RTL unit, ``tce_model block CODEC PIX_TDATA
[K1,...,K9]`` prints the converted pixels (each as 24 bits, B G R from the
left), the eight candidates with their errors, the winner, the block and the
record. ``PIX_TDATA`` is the 192-bit ingress beat in 48 hex digits, and the
coefficients default to BT.709. For example::

    build/model/tce_model block etc2 808080808080808066666666666666666666666666666666

gives candidate 0 ``686868020000`` with error 48 and the block
``68686802ffffffff``.

Test cases
----------

A case is a text file with one ``frame`` line a frame, each a list of
``key=value`` settings. ``#`` starts a comment. Two kinds of line may follow a
frame line: ``record INDEX HEX`` replaces one record of that frame's history
stream (16 hex digits), and ``expect KEY=VALUE`` states an outcome that the
generator verifies, so a case that no longer does what it was written for
fails to generate.

=============  ===============================================================
Key            Meaning
=============  ===============================================================
``program``    ``yes`` (default): the testbench programs and applies the
               settings before the frame. ``no``: the settings in use stay.
``codec``      ``etc2`` or ``astc``
``history``    ``none``, ``previous`` (the output records of the frame
               before), ``frame:N`` (those of frame N) or ``random``
``records``    records in the frame's stream, default the block count, fewer
               for an early end, more for a late end
``reuse``      ``on`` or ``off``
``threshold``  a number, ``max`` (4,194,303) or ``record:N``, the error field
               of record N of the frame's own stream
``coef``       ``bt709`` or nine integers, kRY first
``reset``      ``core``, ``apb`` or ``both``, before the frame
``abort``      core reset after this many accepted blocks
``blocks``     blocks in the frame (kept from the frame before if not given)
``width``      blocks in a row of the picture (kept)
``picture``    ``flat``, ``gradient``, ``noise``, ``edges``, ``scene``,
               ``ties`` or ``same``
``seed``       seed of the picture and of random records
``time``       position of the moving parts of ``scene``
``level``      ``Y,Cb,Cr`` of ``flat``
``amplitude``  spread of ``noise`` around 128, default 128
``repeats``    release 1.1: the frame's blocks and records are sent this many
               more times in one frame, default 0
``frames``     release 1.1: the line stands for this many frames in a row
=============  ===============================================================

Settings not given on a programmed frame keep the value of the APB registers
as the generator tracks them, so after an APB reset they are the defaults. A
frame with ``program=no`` may not give settings, because the core keeps its
own: its frame word carries the settings the core is using, which after an
APB reset are not the register values. After a core reset, or an abort, the
core holds the register values. ``reset=both`` needs ``program=yes``, since
the result would otherwise depend on the order of the two resets.

``scene`` is a still background with a textured patch, a disc and a bar that
move with ``time``. Blocks away from the moving parts repeat exactly from one
frame to the next, so they pass a moderate threshold and the rest go to
search. ``ties`` builds blocks that are flat on a 5-bit base level,
symmetric under transposition (both ETC2 flips score the same), symmetric
under a swap of Cb and Cr (ASTC candidates 5 and 6 score the same when the
coefficients swap G and B), near white or black (clamped palette colours
coincide), or of two grey levels.

A repeated frame needs one record a block (or no history) and no abort, and
only its first copy is written to the vectors. The model runs every copy and
fails if one gives other beats than the first. This is how a frame of 2^21
blocks or more fits in a few kilobytes of vectors.

``random seed=S frames=N blocks=B`` expands into N random frames holding B
blocks in all: codec changes, history from the frame before or random,
early and late ends, thresholds, BT.709, perturbed and arbitrary
coefficients, frames kept without programming, core and APB resets, aborts
and one-block frames. Every picture and random value comes from a seeded
integer generator, so the vectors are the same on every host.

Expectations are ``reused``, ``searched``, ``ties`` and ``position_ties``,
each equal to ``all``, ``none``, ``some`` (neither), ``any`` (at least one) or
a count.

==============  ======  ======  =======  =====================================
Case            Frames  Blocks  Records  Purpose
==============  ======  ======  =======  =====================================
workload        6       1,440   960      throughput: all search, all reuse and
                                         all search with reuse active, ETC2
                                         then ASTC, 240 blocks a frame
reset_core      14      896     704      aborts, reuse off after them, a core
                                         reset between frames after
                                         programming, a core reset in a
                                         settings copy and frames with no
                                         apply after it
reset_apb       14      896     640      APB resets with and without
                                         programming, in a settings commit
                                         and with an apply dropped, and
                                         frames with no apply after them
codec_switch    7       448     384      codec changes with reuse enabled,
                                         records in T, H and planar mode, an
                                         unordered ASTC record
reuse_onoff     8       592     432      reuse on, off, on with history, in
                                         frames of falling size
backpressure    3       640     160      long all-search frames, then all
                                         reuse
hist_timing     13      342     246      one-block frames, frames after core
                                         resets
hist_tlast      12      672     510      early and late ends, short frames,
                                         clean frames after them
apply           10      400     280      settings changing between frames
random_1        16      420     361      random traffic, seed 1
random_2        16      420     386      random traffic, seed 2
ties            4       480     240      candidate and palette position ties,
                                         thresholds equal to an error
==============  ======  ======  =======  =====================================

The twelve cases hold 7,646 blocks and about 1.2 MB of vectors.

Release 1.1 adds frames at the end of two cases and one case of its own:

================  ======  =========  =========  ================================
Case              Frames  Blocks     Records    Added in release 1.1
================  ======  =========  =========  ================================
hist_timing       272     601        246        259 one-block frames in a row,
                                                past the wrap of the frame
                                                number
hist_tlast        24      728        559        twelve short frames: all
                                                reused, all searched, reuse off
                                                with history, a core reset,
                                                mixed
stats_saturation  4       4,194,368  2,097,184  two frames of 2^21 + 16 blocks,
                                                all reused and then all
                                                searched, and a short frame
================  ======  =========  =========  ================================

The blocks and records of ``stats_saturation`` are those sent. Its vector
files hold one copy of each repeated frame, 64 blocks and 32 records.

Vector files
------------

Every file starts with a line ``// generated by make -C model vectors from
tests/cases/NAME.case``, which ``$readmemh`` skips, and then holds one word a
line, most significant digit first.

==============  ========  ====================================================
File            Width     One word a
==============  ========  ====================================================
``meta.hex``    32        frames, blocks, history records, expected beats
``frames.hex``  256       frame
``pix.hex``     256       block, frames in order
``hist.hex``    128       history record, frames in order
``exp.hex``     256       expected beat, frames in order, blocks in input order
``stats.hex``   64        frame (release 1.1): ``FRAME_SEARCHED`` in bits 63:32
                          and ``FRAME_REUSED`` in bits 31:0, as they must read
                          once the frame has closed
==============  ========  ====================================================

=========  ===================================================================
Bits       ``frames.hex``
=========  ===================================================================
19:0       blocks in the frame
39:20      records the history stream carries for the frame
40         codec (0 ETC2, 1 ASTC)
41         history present
42         reuse enable
43         program and apply the settings before the frame
44         core reset before the frame
45         APB reset before the frame
65:46      abort after this many accepted blocks (0 for none)
87:66      threshold
204:88     kRY, kRU, kRV, kGY, kGU, kGV, kBY, kBU, kBV, 13 bits each from bit 88
225:205    release 1.1: repeats, the further copies of the frame's blocks and
           records (0 for none)
=========  ===================================================================

``pix.hex`` holds ``pix_tdata`` in bits 191:0, the tag in 211:192 and
``pix_tlast`` in 212. ``hist.hex`` holds the record in bits 63:0 and
``hist_tlast`` in 64. ``exp.hex`` holds the block in bits 127:0, the record
in 191:128, the tag in 211:192, a 1 in 212 when the block was reused, a 1 in
213 when its frame is aborted, and the frame index in 233:214. All other
bits are zero.

An aborted frame keeps all its blocks in ``pix.hex`` and ``exp.hex``. Only
the beats that leave before the reset can be checked, and the rest of its
history stream is not sent. The first frame of a case counts as the first
after a core reset. Tags are unique within a frame, or within each copy of a
repeated frame.

Frame statistics (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model counts, over every block of a frame and every copy of a repeated
frame, the blocks that its own reuse decision passed and those that went to
full search. Each count stops at 2^21 - 1 (``0x1FFFFF``). When the frame ends
without an abort, the counts become the held pair and the frame number steps by
one, modulo 256. A core reset before a frame, or the one that aborts a frame,
clears the pair and the frame number. So the word of an aborted frame is zero,
which is what both registers read after its abort. The first frame after a
reset closes with frame number 1.

For example, ``reset_core`` starts with a frame of 64 blocks that all go to
search, so its word is ``0100004001000000``: ``FRAME_SEARCHED`` reads
``0x01000040`` and ``FRAME_REUSED`` ``0x01000000``. The generator prints both
registers on each frame's line.

Self-checks
-----------

``make -C model check`` runs, in this order:

* the directed checks of ``tce_unit``, whose expected figures were worked by
  hand from the specification (below),
* the generation of every case into ``build/model/vectors/``, which also
  verifies the expectations of each case,
* ``tce_check`` on those vectors, on a sweep of 27,600 random blocks, and on
  the committed ``tb/vectors/``,
* a comparison of the fresh vectors with the committed ones, which fails on
  stale vectors.

``tce_check`` decodes every expected beat with its own decoders and the
pixels with its own conversion, and fails on any of these:

* a file without its generator line, a line that is not a word of the
  expected width, counts that disagree with ``meta.hex``, non-zero spare
  bits, a misplaced ``pix_tlast`` or ``hist_tlast``, a repeated tag, or a tag
  or frame index that does not match the pixel beat,
* an ETC2 block that decodes in T, H or planar mode, or with bits 127:64 set,
* an ASTC block with another block mode, a weight grid or range other than
  4x4 and 0 to 3, more than one partition, a colour endpoint mode other than
  8, an endpoint range other than 0 to 255, set bits in 95:65, or endpoints
  that need blue contraction,
* a texel whose index is not the first palette position of least error,
* a record whose endpoint set differs from the block, or whose error differs
  from the decoded block error saturated to 65,535,
* a reuse flag that differs from its own reuse decision, which it takes from
  the record each block consumes (record i for block i while the frame's
  stream lasts), the rules that force reuse off, the validity of the record
  and the threshold, or a reused block that does not carry the record's
  endpoints,
* (release 1.1) a word of ``stats.hex`` that differs from the counts of the
  reuse flags in ``exp.hex``, times the copies of the frame and saturated,
  with the frame number that it keeps from the frame words.

Search results are not recomputed by the checker. The choice among the
candidates is covered by the directed checks and by the RTL comparison
itself.

=========================  ===================================================
Directed check             Figures
=========================  ===================================================
conversion                 sR 261,048 and R 255 for Y 235, sB -242,256 and B 0
                           for Y 16 and Cb 16, halves round to even (512, 1536,
                           2560), Cb of quadrant 1 reaches pixels 3 and 6 only
flat grey                  Y 102 is grey 100, ETC2 candidate 0 is
                           ``686868020000`` with error 48 and block
                           ``68686802ffffffff``, ASTC block ``c8c8c8c8c8c90042``
candidate ties             flat grey: the flip-0 candidate wins over its equal
                           flip-1 twin; a block symmetric in G and B: ASTC
                           candidate 5 wins over 6 with ``28c8c82828c8``
palette position ties      white gives ``f8f8f80200000000`` (index 0, not 1);
                           grey 107 on its base gives index 0, not 2, error 192
ASTC layout                levels 0, 84, 171, 255 give weights ``27272727`` in
                           bits 127:96; candidate 4 puts Q first
record saturation          a block of primaries has error above 65,535 and a
                           record error of ``ffff``
overflowing record         ETC2 records in T mode and with an underflow are not
                           reused, a valid one is; an unordered ASTC record is
                           not reused, equal sums are
reuse on, off, on          the third frame reuses the second frame's records
reuse forced off           first frame, codec change, core reset, abort
history ends               early end, late end with unusable surplus records,
                           clean frames after them reuse everything
threshold                  an error equal to the threshold is reused, one above
                           is not
frame statistics           (release 1.1) pairs ``0x01000000``/``0x01000004``,
                           ``0x02000004``/``0x02000000`` and ``0x03000003``/
                           ``0x03000001`` for frames of four blocks without
                           history, all reused and with an early end after
                           three records; zero after an abort; frame number 1
                           after an abort and after a core reset; frame number
                           0 after 256 frames and 1 after 257
count saturation           (release 1.1) frames of 2^21 + 4 blocks give
                           ``0x011FFFFF`` searched and then ``0x021FFFFF``
                           reused
=========================  ===================================================

``make -C model check-bad`` shows that every check fails on a bad input. The
model takes ``--fault NAME``, which changes one rule, and ``tce_check`` takes
``--corrupt NAME``, which changes one value of the loaded vectors. The target
fails if any of them goes unnoticed, and prints the first finding of each.

============================  ===========================================  ==========================
Bad input                     Change                                       Caught by
============================  ===========================================  ==========================
fault ``round_down``          truncation instead of convergent rounding    conversion, checker
fault ``base_expand``         5-bit bases expanded as c << 3               flat grey, checker
fault ``overflow_reuse``      overflowing records reused                   overflowing record,
                                                                           checker (T mode)
fault ``tie_later``           a later candidate wins a tie                 flat grey, candidate ties
fault ``index_high``          a later palette position wins a tie          palette position ties,
                                                                           checker
fault ``error_wrap``          record error wraps instead of saturating     record saturation,
                                                                           checker
fault ``weight_swap``         weight bits swapped                          ASTC layout, checker
fault ``astc_unordered``      ASTC endpoints not ordered                   ASTC layout, checker
fault ``hist_skip``           no records consumed while reuse is           reuse on, off, on,
                              inactive                                     checker
fault ``codec_reuse``         reuse kept across a codec change             reuse forced off, checker
fault ``reset_reuse``         reuse kept after a core reset                reuse forced off, checker
fault ``late_keep``           surplus records kept                         history ends, checker
fault ``early_discard``       next frame's records dropped after an        history ends, checker
                              early end
fault ``threshold_strict``    error must be below the threshold            threshold, checker
fault ``count_wrap``          (release 1.1) counts wrap at 2^21            count saturation, checker
fault ``count_reset_kept``    (release 1.1) a core reset keeps the pair    frame statistics, checker
                              and frame number
corruption (10 kinds)         meta count, ``pix_tlast``, ``hist_tlast``,   checker
                              tag, record error, index bit, ETC2 mode,
                              ASTC block mode, reuse flag, record
                              endpoints; release 1.1 adds a count and a
                              frame number of ``stats.hex``
missing generator line        first line of ``exp.hex`` removed            checker
edited committed vector       one digit of ``exp.hex`` changed             comparison with fresh
                                                                           vectors
============================  ===========================================  ==========================

Points the specification leaves open
------------------------------------

The model takes these decisions. None of the committed vectors depends on
the first two, so the RTL may differ there without failing.

* An ETC2 record whose endpoint bits 15:0 (record bits 31:16) are not zero:
  the model ignores those bits in the reuse test and writes them as zero in
  the output record of a reused block. Every ETC2 record in the vectors has
  them zero.
* A record's own error field (bits 15:0) plays no part in the reuse test.
* The first frame of a case counts as the first after a core reset, and an
  abort makes the next frame the first after a core reset.
* After an abort, the rest of the aborted frame's history is not sent, and
  the next frame's stream starts with its own first record.
* A frame with history present always carries at least one record, because
  only ``hist_tlast`` marks a frame's end. A frame without history carries
  none.
* APB and core reset before the same frame come with programming, so the
  order of the two resets does not matter.
