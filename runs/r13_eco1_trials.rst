==========================================
r13: ECO 1 stage and trial sign-off
==========================================

1 Runs
======

ECO 1 (specification, section 11) was run as the stage ``tnr_eco1`` of the
level of the same name on the released final database, which make rebuilt byte
for byte (final DEF md5 f3fb733b, as in r10 to r12). Three runs decided
something. Each trial sign-off left out the function checks, which the bench
change had not reached yet.

=====  ========  ====================================================  ==========================================
Run    Commit    What ran                                              Outcome
=====  ========  ====================================================  ==========================================
r13a   e6140aa   ECO stage, then ``signoff run --only                  stage and equivalence passed; sign-off
                 logic,timing,layout,decks``                           stopped in every netlist check
r13b   2fc7333   ECO stage after the review of the change (J1 to J4)   stage and equivalence passed
r13c   2fc7333   ``signoff run --only logic,timing,layout,decks``      21 passed, frozen failed
=====  ========  ====================================================  ==========================================

The stage had run once in development at e6140aa before the targets of
section 11.3 were written. That run's log gave the cells' places and the fill
removed, and no frozen figure had been read. The targets were derived again for
the six cells of the reviewed change in 2fc7333, before r13c, the first run
that read the frozen figures.

2 r13a: a name held twice
=========================

The stage placed five cells and routed them with one router violation, which
the router's own iterations cleared, and needed no repair at any corner.
Equivalence with the patched RTL passed. Sign-off then stopped in every check
that reads the netlist:

::

    ERROR rtl  error run: yosys exited with 1: .../layout/final.v:120081: ERROR: Cannot add
        cell `\eco1_apb_released' because a signal with the same name was already created

The stage had given two inverters the names of the nets they drive, which a
database allows and a Verilog netlist does not. The cells were renamed
(f23b2bb).

3 r13b: the reviewed change
===========================

The review of the change (design review, section 6) found that the leaf buffer
was chosen by a name pattern that nets below clock gates also match (J1), that
a short ``presetn`` pulse could fake a second acknowledge (J2), that the added
cell bound could be broken by a cell splitting fill at both edges (J3), and
that the stage did not fail on misses left (J4). In r13a the flops had been
clocked from ``clknet_leaf_35_clk``, the request synchronizer's own ungated
leaf, so J1 did not strike, but nothing held it. The fixes added an
``AOI21x1`` for the acknowledge and changed the placement rule. The stage's log
reads:

::

    eco: acknowledge next state through _53318_, commit take through 2 loads
    eco: u_cfg_sync.u_apb_release_sync.sync_q\[0\]$_DFF_P_ clocked from clknet_leaf_35_clk
    eco: u_cfg_sync.u_apb_release_sync.sync_q\[0\]$_DFF_P_ joins chain 9 of 547 flops at position 12, ...
    eco: u_cfg_sync.u_apb_release_sync.sync_q\[1\]$_DFF_P_ joins chain 10 of 547 flops at position 10, ...
    eco: 6 cells added, 37 fill cells removed
    tnr_eco1_fast_1: hold 5.3, misses 0, setup 283.3, electrical 0, inserted 0
    tnr_eco1_typical_1: hold 12.7, misses 0, setup 255.0, electrical 0, inserted 0
    tnr_eco1_slow_1: hold 23.3, misses 0, setup 36.1, electrical 0, inserted 0
    Verdict: EQUIVALENT (exit 0)

No corner needed a repair buffer. The filler step placed four cells in the
sites left open.

4 r13c: trial sign-off
======================

Every layout, logic, timing and deck check passed but frozen, whose only
failing item was the configuration's own:

::

    FAIL  frozen       6 of 7 items passed, 180 s
            fail listed: 1 frozen.except names that match no change: FILLER*
            note: clock_tree: frozen.except allows 2 changes

Sign-off does not count fill as a change to the placement, so the exception
for fill cells was removed (b18d213). The frozen figures read cells_added 6,
cells_removed 0, cells_moved 0, cells_resized 0 and nets_rerouted 15, within
the targets of 24, 103, 0, 0 and 50 (goals were not in the run). Because fill
is not counted, the bound on removed cells is loose. The project's own checks
on the same layout all passed: clock at SS, FF and TT, fanout, stages, SLVT,
floorplan and scan structure (chains of 547 to 548 flops), the scan shift
simulation through all 16 chains and the hand-off read-back (9 sessions).

The figures against release 1.0 (r12) are given in the table below.

==============================  ================  ================
Figure                          1.0 (r12)         ECO (r13c)
==============================  ================  ================
Synthesized cells               30,502            30,509
Placed cells                    34,333            34,339
Registers                       8,472             8,474
Setup slack SS / TT / FF (ps)   +47.3 / +254.7 /  +47.3 / +254.7 /
                                +283.7            +283.5
Hold slack SS / TT / FF (ps)    +21.3 / +11.9 /   +20.4 / +11.8 /
                                +4.9              +4.5
Clock insertion SS (ps)         195.5 mean        195.5 mean
Clock skew (ps)                 24.5              24.5
Port registers (ps)             16.6              16.6
IR drop, worst rail             1.53%             1.53%
Power (mW)                      83.07             83.07
DRC, router violations          0, 0              0, 0
Crossings                       102               103
==============================  ================  ================

The worst hold path at FF is now from ``scan_in[7]`` to the request
synchronizer's first stage (+4.5 ps), the first flop of a chain, standing
beside the new cells. In r12 the worst was from ``in_valid`` to its port
register (+4.9 ps, now +4.7 ps). Both include the 10 ps of hold uncertainty.
