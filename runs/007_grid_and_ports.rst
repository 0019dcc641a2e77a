Run 007: grid feed, port buffers and the recorded sign-off
==========================================================

Two faults came out of the group run of run 006. The grid without stacked vias fed each M7 strap
from M9 only where an M8 strap crossed it, every 21.6 um, and the static drop rose from 0.97% to
1.84% of the supply, close to the 2% limit. The M8 straps now run at half the mesh pitch (10.8 um),
which doubles those crossings and costs no signal track, since signals stop at M7. Then a
rebuilt layout failed the port check:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: enc_tready

Setup repair at placement had split the net of ``enc_tready`` between a new buffer and a gate.
Each repairing stage now puts a buffer back on any data input that drives more than one buffer,
and the ECO routes it. At placement that took three ports.

The whole sign-off then ran again with ``--record`` at RTL be53e21 and flow 1a8192c (13 minutes
for the command, ``make BUILD=build/pd SIGNOFF_OUT=build/pd/signoff_whole3 SIGNOFF_FLAGS=--record
signoff``), and its figures stand in ``runs/signoff.csv``:

::

    SIGNOFF OPEN tce (not signed off): 27 passed; open: structure; not applicable: frozen,
        antenna, rebuilt, levels, faults, record
    setup/func/SS 0.01171 ns, u_ingress.blk_start$_DFF_P_/QN to u_csc.luma_product[0][0][17]$_DFF_P_/D
    hold/func/FF 0.008711 ns, u_search.bank_palettes[520]$_DFF_P_/QN to u_search.bank_palettes[1096]$_DFF_P_/SI
    drop/VDD 1.3707 % (at most 2)    drop/VSS 1.2593 % (at most 2)

=================================  ==============  ===============  ==============
Figure                             Run 006, whole  Run 006, groups  Run 007
=================================  ==============  ===============  ==============
Setup, func SS / FF (ps)           +15.8 / +173    +7.5 / +169      +11.7 / +173
Setup, shift SS (ps)               -260            +462             +465
Hold, func SS / FF (ps)            +25.9 / +8.7    +25.6 / +8.6     +25.2 / +8.7
Clock latency / skew, SS (ps)      282 / 29        282 / 24         277 / 25
Port registers, worst offset (ps)  8.9             11.6             8.1
IR drop, worst rail                0.97%           1.84%            1.37%
DRC markers, router / deck         0 / 1,376       0 / 0            0 / 0
Power at TT (mW)                   66.2            66.4             66.1
Placed cells, utilization          80,269, 75.3%   79,242, 75.1%    79,744, 75.0%
=================================  ==============  ===============  ==============

The one open item is the structure check's 12 unread inputs (apb_paddr[1:0] and
apb_pwdata[31:22]), which the register map leaves unused. It needs an ``[[allow]]`` entry with
that reason in the configuration.

The project's checks on this layout: floorplan 27 of 27, clock tree 3 of 3 (insertion 305 ps,
skew 24 ps, port registers within 6 ps at SS in the flow's estimate), scan shift 16 of 16 chains,
targets 8 of 8, the reset check on the RTL and the synthesized netlist. The timing views agree with
flat timing within 10 ps at FF. At SS and TT the hold arcs of apb_paddr[5] differ by 16 and
12 ps and that of apb_paddr[4] by 10.5 ps at SS, which stands as the pending row ``check-views``. The
reset check on the final netlist finds ``scan_out`` unknown after reset, because it carries the
last flop of each chain, which has no reset.
