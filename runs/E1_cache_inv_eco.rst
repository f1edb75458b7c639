.. ============================================================================
.. E1_cache_inv_eco.rst    Runs E1 to E8 and S12: ECO 1
.. ============================================================================

============================
Runs E1 to E8 and S12: ECO 1
============================

ECO 1 edits the final layout of release 1.1 (run S11's flow, commit
``3b891a9``) so that no fill that was running at a write of
``CTRL.CACHE_INV`` sets its line valid (interface specification, section
7.3, and specification, section 18). Runs E1 to E8 are runs of the ECO's
layout stage ``eco/layout.tcl`` on one edit list from ``eco/derive.py``, and
S12 is the clean-checkout ``make signoff`` of both configurations. A first
test of the edit procedures with a made-up list of one register and one
gate, in a scratch folder, came before E1.

1 Bench and model
=================

The ``cache_inv_fill`` run of the bench patch was run on a copy with the
bench patch alone, that is on release 1.1's RTL, in Verilator. It failed,
and its first failing check was::

    CHECK FAILED at cycle 2091: HyperRAM read 2038c0c0 after CACHE_INV returned a000000c, expected a010000c (cycle I at 40 of the fill)
    verilator  cache_inv_fill   BENCH FAIL     1.6 s

On the patched copy it passes in both simulators (2.1 s in Verilator, 0.9 s
in the project's simulator), with these trials:

========= ====== ======= ================= =========================== ==================
Engine    Fill   Trials  Cycle *I* range   PREADY before/during/after  Old data in flight
========= ====== ======= ================= =========================== ==================
HyperRAM  46     58      -8 to +49         3 / 46 / 9                  6
flash     50     62      -8 to +53         3 / 50 / 9                  6
========= ====== ======= ================= =========================== ==================

On release 1.1's RTL, 12 HyperRAM and 12 flash trials returned stale data
after ``PREADY``, and 34 and 38 trials kept a line valid that had to be
fetched again. Every other bench run passes on the patched copy in
Verilator, and sign-off's design and bench checks pass on it.

The pipeline model with ``INV_STALE`` cut fails in 10 cycles with "lookup
after CACHE_INV hits data older than the invalidation" (74,231 states in a
single-thread run, case ``tests/cases/murphi_inv_during_fill.json``). With the
stale flag it passes: 1,689,988 states and 5,668,462 rules fired in 181 s.
``make model model-variants`` on commit ``3f0b5f2`` passed (the pipeline
model in 185 s), every cut failing with its counterexample.
``make model-variants`` now requires a counterexample from every variant,
and it was seen to fail on a time-out (``MODEL_LIMIT=0.01``: "messages_FILL_GUARD:
timed out").

2 Edit list
===========

``eco/derive.py`` reads release 1.1's routed netlist (62,564 cells) and the
patched copy's netlist (65,435 cells) in 8.6 s, simulates 16,384 patterns on
each, and finds 246 valid flops with a changed next state, all in the
fan-out of the new registers. It rectifies one signal, the tag write into
the valid flops, and writes::

    cells added {'sky130_fd_sc_hd__and2b_4': 1, 'sky130_fd_sc_hd__a22o_1': 1, 'sky130_fd_sc_hd__a21o_1': 2, 'sky130_fd_sc_hd__dfrtp_1': 2}, removed {}, pins reconnected 39, 25.4 s
    verify: 16384 patterns, 15185 endpoints compared, 0 mismatches, 0 without a counterpart, 257 changed endpoints exercised

3 Layout runs
=============

Each run reads release 1.1's final database, applies the edit list, places
the new cells in fill sites, routes the touched nets and times func (and
then shift) on the flow's own extraction. The runs are listed below with
what stopped or failed and the fix that followed.

=== ======================= ============================================ =================================================
Run Flow setup, ss (ns)     Result                                       Fix for the next run
=== ======================= ============================================ =================================================
E1  not reached             stopped writing the chain table: the         lockup latch rows are copied as they are
                            lockup latch rows have no position
E2  not reached             stopped: no reference register in the        names compared with their escapes removed
                            chain table, whose names escape brackets
E3  +0.110                  complete. The worst path ran through the     nets counted once each at their centre, and a
                            owner mux (``a22o_1``, slew 0.725 ns) placed  second pass with every new cell placed
                            300 um from its gate
E4  +0.075                  sign-off ``--only``: clock_tree changed      new registers listed under ``except``; output
                            (the two registers); slew 1.017 ns at the    net counted three times
                            ``a21o_1`` into a stale flag; slack passed
                            (+0.246 ns)
E5  +0.107                  slew 1.263 ns at the gated tag write's       each input takes the nearest copy of its
                            input, which took the tag write at its       signal through buffers and inverter pairs
                            root and drew it across the cache
E6  +0.116                  frozen, electrical and slack passed          registers and nets named with escaped
                            (+0.276 ns), but parasitics failed on 12     brackets as the database keeps them
                            nets of the new registers: their bracket
                            names did not match in the DEF
E7  +0.116                  whole sign-off trial: 29 passed, failed      input buffers beside far drivers, and drive
                            electrical (the stale flags' outputs 121     strength from the driven length
                            and 123 fF against 115.4 fF, slew up to
                            1.592 ns) and record (no row yet)
E8  +0.096                  frozen, parasitics, electrical and slack     none
                            pass (+0.253 ns); every project check
                            passes
=== ======================= ============================================ =================================================

The first sign-off check on E4 stopped before it ran: sign-off's reader
refuses the layout tool's database ("incompatible database schema revision
0.139 > 0.129"), so the ECO's configuration names DEF files, as release
1.1's does. The check of E6 that found the parasitics fault also reported
errors in power and IR, because the patched copy was made again while it
ran. It was stopped and not counted.

Three trials of E8's rules in a scratch folder, read with the flow's slew
report at 0.8 ns (the ECO's 25% margin under the 1 ns limit), went from 49
pins over to 5 and then 0. They showed that a copy must be searched from
the root of its tree, that delay cells hold hold slack and are not buffers,
and that the new registers keep their reference's scan and clock nets.

E8 adds 12 cells (2 registers, 4 gates and 6 input buffers), sizes up six
of them (both stale flags to ``sdfrtp_4`` for 474 and 526 um of output net,
the owner mux to ``a22o_4``, one ``a21o`` to size 2 and two buffers to size
4) and routes 29 touched nets. Its worst setup path at ss is the write
buffer's ``w3_entry_q[0]`` at +0.253 ns by sign-off (+0.276 ns in S11), with
no new cell on it; the router moved neighbours of the touched nets (207
nets rerouted). The new registers' clock arrives within 4 ps of their
references at both corners (3.538 against 3.535 ns late at ss for flag 0).
The project checks on E8's layout: all 8 chains flush, every clock check
passes with the figures of S11, the floorplan and scan targets pass, the
equivalence checker proves the routed netlist equal to the patched RTL,
and the four-state reset check passes.

The stage takes about 40 s, and antenna, holes, finishing and GDS about a
minute more. The antenna check found no pin and the hole check no hole.

4 Run S12
=========

S12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``cec1e77`` with an empty build folder (60.6 minutes). It built release 1.1
from its RTL and signed it off, then built ECO 1 on that layout and signed
it off with the project's checks on both layouts. Its last lines were::

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sunchales_xip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    make eco1-signoff: every step passed
    make signoff: every step passed

The ECO's layout in S12 is that of run E8, cell for cell. The figures of
release 1.1 (S11, and S12's first half, which repeated them exactly) and of
ECO 1 (S12) are compared below.

========================================== ===================== =====================
Check                                      Release 1.1 (S11)     ECO 1 (S12)
========================================== ===================== =====================
sign-off verdict                           PASS, 29 checks       PASS, 30 checks
setup, func, ss / tt / ff (ns)             +0.276/+1.972/+2.439  +0.253/+1.968/+2.437
hold, func, ss / tt / ff (ns)              +0.619/+0.300/+0.176  +0.619/+0.300/+0.176
setup, shift, ss / tt / ff (ns)            +0.812/+2.918/+3.616  +0.812/+2.918/+3.616
hold, shift, ss / tt / ff (ns)             +0.644/+0.323/+0.176  +0.645/+0.323/+0.176
TNS, every mode and corner                 0                     0
clk_mem insertion with 5%, ss / ff (ns)    3.876 / 1.360         3.876 / 1.360
clk_mem skew, ss / ff (ns)                 0.494 / 0.175         0.494 / 0.175
rck skew, ram / flash, ss (ns)             0.083 / 0.066         0.083 / 0.066
flops behind a regional gate               8,807 of 9,042, 97.4% 8,809 of 9,044, 97.4%
gate enables, both corners                 all met               all met
clock-pin slew, tt (ps)                    139.8                 139.8
global-route overflow                      0                     not rerun; 0 in the
                                                                 incremental route
router violations, DRC deck markers        0, 0                  0, 0
LVS, antenna                               pass, pass            pass, pass
static IR, worst rail                      0.18%                 0.18%
power at the workload (mW)                 194.6                 194.6
mutants, control mutants                   93.3%, 100%           93.3%, 100%
coverage, lines / branches                 99.46% / 98.91%       99.46% / 98.91%
equivalence with its synthesized netlist   pass                  pass (the patched copy's)
routed netlist against the RTL (own)       EQUIVALENT            EQUIVALENT (patched RTL)
scan chains                                8 flush, 1,211-1,212  8 flush, 1,211-1,213
cells placed, registers                    62,552, 9,749         62,565, 9,751
========================================== ===================== =====================

The ECO's own figures against its targets (specification, section 18.2)
are cells added 12 (at most 13), removed 0, resized 0 and moved 0 (at most
0 each), and nets rerouted 207 (at most 300).

The two mutants that survive in release 1.1 survive in ECO 1 under new
numbers (22 and 25), since the patch moves the mutant list by one line.
The first holds the cache busy flag set. The gate enable check, which CI
runs on the patched copy, fails on it there too (the mutation by hand in a
scratch copy: "CHECK FAILED at cycle 4827: busy flags 00000000100000 after
32 idle cycles"). The second takes the data port's retry response out, in
port RTL that the patch does not touch (run M2).

``signoff run signoff/sunchales_xip_eco1.toml --release`` then ran on S12's
build (section 5).

5 Release run
=============

``signoff run signoff/sunchales_xip_eco1.toml --release`` ran on the build of
run S12 after its sign-off record was committed (22.3 minutes). It ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sunchales_xip_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 is declared on commit ``cec1e77``. The clock table of the
specification, section 17.4, was then written from the ECO layout of S12
by ``make eco1-clock-table``. CI (``.ci/run``) passed from a fresh clone of
``cec1e77`` with an empty ``HOME`` in 27.1 minutes, beside run S12.
