Releases
========

A release is the first commit at which ``make signoff`` from a clean checkout, and ``signoff run
--release`` on the same build for every sign-off configuration of that commit, give SIGNOFF PASS
with every project check passing. The commit is named here by its hash, since tags do not travel
with every clone. Each release's run has a record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 64

   * - Version
     - Commit
     - Signed off by
     - What changed
   * - 1.0
     - 2190076
     - run 014 (and run 013 on 2c7dc00, the same layout)
     - The first release: the whole macro, RTL frozen at be53e21, signed off flat with
       ``signoff/tce.toml``. Its layout, views and figures are those of run 013.
   * - 1.1
     - f7228dc
     - run 017 (run 016 on 2f0b1da passed both sign-offs but not every own check)
     - The frame statistics registers ``FRAME_REUSED`` (0x048) and ``FRAME_SEARCHED`` (0x04C),
       made as a functional ECO on release 1.0's routed database (``eco/frame_stats/``), signed
       off with ``signoff/tce_frame_stats.toml``. Release 1.0's RTL, constraints and scripts are
       unchanged, and ``make signoff`` still builds and signs off release 1.0 first. The scan
       check now clocks each chain by its own domain.
   * - 1.2
     - aab34bb
     - run 019
     - 1,544 spare cells in 164 clusters, for fixes in the metal and via layers alone, placed in
       sites that fill held on release 1.1's final database and routed with every other net's
       wiring held (``eco/spares/``), signed off with ``signoff/tce_spares.toml``. Releases 1.0
       and 1.1 build as before, and ``make signoff`` signs off 1.0, 1.1 and 1.2 in turn. The scan
       check now counts every flop, and the spare check is new.
   * - 1.3
     - df76d5c
     - run 021 (run 020 built the same layout on a development build)
     - The ingress stall flag, ``FRAME_SEARCHED`` bit 21, made from 25 of release 1.2's spares
       on its final database with every other net's wiring held (``eco/stall/``), signed off
       with ``signoff/tce_stall.toml``. No cell is added, removed, moved or resized, and only the
       M2 to M7 and V1 to V6 masks are new. Releases 1.0 to 1.2 build as before, and ``make
       signoff`` signs off 1.0, 1.1, 1.2 and 1.3 in turn. The mask check is new, and the spare
       and chain listings gain the used spares.
   * - 1.4
     - afc555e
     - run 032 (run 031 built the same layout on a development build; run 029 on 54821ca,
       whose layout differed in one buffer, passed both sign-offs with the views check open)
     - The 1.6335 GHz speed grade: release 1.3's function in a layout of its own in release 1.0's
       outline, with release 1.3's pins (``grade/fast``, ``build/fast``), signed off with
       ``signoff/tce_fast.toml``. The ECO sizes the buffers of ports held constant in functional
       mode where the settings ask, which the grade's views needed. Releases 1.0 to 1.3 build as
       before, and ``make signoff`` signs off 1.0, 1.1, 1.2, 1.3 and then the grade. The abstract
       drop-in comparison is new.
   * - 1.4.1
     - 9b1a3e4
     - run 034 (run 033 built the same layouts on development builds of bb3b5e4)
     - The reset crossing repaired (``crossing/rtl.patch``, after release 1.3's patches): the
       core answers a ``STATUS`` or statistics access only once it has seen the request low since
       its reset, the APB side's view of the core reset comes from ``rst_n`` and that readiness
       through synchronizers that no reset clears, and the constraints bound every path from the
       reset ports. Two layouts: the 1.485 GHz grade, laid out anew by the grade flow
       (``grade/std``, ``signoff/tce_std.toml``), and the 1.6335 GHz grade laid out again
       (``signoff/tce_fast.toml``). ``make signoff`` signs off 1.0 and the two grades; the stages
       of 1.1 to 1.3 keep their own targets and ran last at e734e78. The crossing tests and the
       reset-bounds check are new.

Releases 1.0 to 1.4 carry three faults of the crossing of the core reset into the APB side, which
release 1.4.1 repairs. An access to ``STATUS``, or a read of ``FRAME_REUSED`` or
``FRAME_SEARCHED`` (1.1 on), whose setup phase comes in the first two ``apb_pclk`` cycles after an
APB reset ends with ``apb_pslverr``, and a ``STATUS`` clear made so is lost. A core reset of a few
``clk`` edges after the core has answered such an access can make the core answer it again and
reload ``status_data`` while the APB side samples it. Their functional constraints leave the path
from ``rst_n`` into the APB side's view of the core reset unbounded.

To build a release, check out its commit into an empty folder and run ``make signoff``. Release
1.3's build folder holds the four layouts: ``build/flow`` is release 1.0's, ``build/frame_stats``
release 1.1's, ``build/spares`` release 1.2's and ``build/stall`` release 1.3's. From 54821ca the
folder also holds the grade: its flow in ``build/fast`` and its spare stage, views and sign-off in
``build/fast/spares``. From release 1.4.1 the folder holds release 1.0 in ``build/flow`` and the
two grades, each with its flow in ``build/std`` or ``build/fast`` and its spare stage, views and
sign-off in ``spares`` below it.
