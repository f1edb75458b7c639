.. ============================================================================
.. H17_routed_equivalence.rst    Release 2.2: the routed netlist against the RTL
.. ============================================================================

==================================================
Release 2.2: equivalence of the routed netlist
==================================================

CI ends with ``make equiv-routed``, the proof of the final layout's netlist
against the RTL. On release 2.2's layouts (runs S17 and S19) the single job
that proved release 2.1's layout gave no answer (``runs/H12_balance_edits.rst``,
section 4), so CI could not pass. Run H17 read why on run S19's build and
replaced the job by a proof in four steps. Every job below ran on S19's
final database and synthesized netlist, with both scan controls held low
and the checker's rule against pulses on clocks and resets off, as in the
single job.

1 Why one job gave no answer
============================

============================================= =============================== ======== =======================================
Job (golden against candidate)                Claim                           Time     End
============================================= =============================== ======== =======================================
synthesized against routed                    registers paired one to one     6 s      1,104 registers without a partner
synthesized against routed                    registers free (replace)        133 s    no relation between the registers
synthesized against routed                    both after the reset (4 ticks)  583 s    search budget spent, no relation
synthesized against routed                    as above, unset registers       590 s    search budget spent, no relation
                                              coupled
RTL against routed                            both after the reset            900 s    no answer
RTL against routed, copies merged             registers free (replace)        720 s    stopped by hand, no answer
synthesized against routed, copies merged     registers free (replace)        93 s     no relation; suspect the clock net
                                                                                       of ``u_regs.base_q[0][3]``
============================================= =============================== ======== =======================================

Every job that left the registers free named the same 3,998 registers of
the golden that stayed unknown. The register-by-register job listed what
has no partner: the four scan lockup latches and the 1,100 copies of
register-level gates that the placement and tree stages made (517 of the
write buffer's entry gates, 248 of the register file's regional gates, 106,
79 and 71 of the cache's valid, fill and PLRU gates, 79 of the drain gate).
Small cases built from the library's cells showed the checker's behaviour:
a copy of a gate passes register by register under ``cloned_gates: allow``
when it has no partner of its own, but a lockup latch that the golden lacks
stops a register-by-register job, even with the scan enable held low; with
the registers free both pass.

With the copies merged back into their gates (the last two jobs) the same
registers stayed unknown, and the checker named the clock net of a
register file bit. Tracing each register's clock to its gate in both
netlists gave the cause: synthesis gave the register file's 32 regional
gates one enable, one test enable and one clock, and the placement stage's
grouping moved 558 of their registers to another gate of the 32 (for
example 55 from ``u_regs.g_region[5]`` to ``g_region[2]``). Such a register
is clocked by an equal gate whose latch is another register, which a
relation by names does not pair.

2 Four steps
============

``flow/merge_gate_copies.py`` writes a netlist in which each copy, and each
gate of a group that the synthesized netlist drives from one enable, test
enable and clock net, is merged into the group's first gate by name: the
gate is deleted and the net it drove is assigned from the first gate's
output. In the synthesized netlist it merged 45 gates into 149, and in
S19's routed netlist 1,145 gates and copies into the same 149.
``make equiv-routed`` (commit ``93412b5``) then runs four jobs, each of which
must end with exit 0:

============== ========================= ========================= ============================= ======= =========
Step           Golden                    Candidate                 Claim                         Time    Stores
============== ========================= ========================= ============================= ======= =========
rtl_synth      RTL                       synthesized               registers free (replace)      14.7 s  9,966 /
                                                                                                         9,945
synth_merged   merged synthesized        synthesized               one to one, copies allowed    1.4 s   9,900 /
                                                                                                         9,945
merged         merged synthesized        merged routed             registers free (replace)      4.6 s   9,900 /
                                                                                                         9,904
routed         merged routed             routed                    one to one, copies allowed    1.5 s   9,904 /
                                                                                                         11,049
============== ========================= ========================= ============================= ======= =========

All four proved on S19's build; the target took 28 s with the netlist
written from the database and the reference built. The steps chain: each
power-up of the routed netlist acts as one of the merged routed netlist
(register by register), which acts as one of the merged synthesized
netlist, which equals the synthesized netlist register by register, which
acts as one of the RTL. The register-by-register steps assume that a copy,
or another gate of a group, powers up as the gate it is taken for; each
gate's latch takes its enable in the first low phase of its clock, so the
assumption covers at most the time before the first clock edge. Shift mode
is left to the scan shift simulation, as before.

3 Bad inputs
============

Two copies of S19's final database were changed by a script in the layout
tool and run through ``make equiv-routed`` with the rest of S19's build:

* the data input of ``u_regs.base_q[0][3]`` connected to the net of its
  neighbour ``base_q[0][4]``: step ``merged`` ended not equivalent (exit 1),
  and the target failed;
* the enable of ``u_cache.g_fill[0].u_gate_fill.u_cell_copy5`` connected to
  the enable net of ``g_fill[1]``'s gate: step ``routed`` ended without an
  answer (exit 2), since the changed copy is no copy and has no partner, and
  the target failed.

In the first case step ``routed`` passed, since the merged routed netlist
carries the changed register too; the chain catches it one step earlier.
``tests/test_merge_gate_copies.py`` checks the merge on a small block and
that the script stops on a copy without its gate, on a netlist with nothing
to merge and on groups read from a netlist with copies.

4 CI with the four steps
========================

``.ci/run`` ran from a fresh clone of commit ``3628e19`` with an empty
``HOME`` and passed in 60.3 minutes. Its build of the layout gave a final
DEF that is the same file as run S19's (MD5 ``e5395b63db98...``), and
``make equiv-routed`` proved it in 32 s, with the same merges (45 gates of
the synthesized netlist and 1,145 gates and copies of the routed netlist
into 149 gates). Its step times:

============================================================ =========
Step                                                         Time (s)
============================================================ =========
bench, coverage and mutants (sign-off command, ``--only``)   312.4
gate enable and register gate checks                         381.8
tests (pytest)                                               22.2
``make final``                                               2,770.9
floorplan check                                              4.4
``make early``                                               90.3
``make equiv-routed``                                        31.9
============================================================ =========

From commit ``e6ccc38`` the bench, coverage and mutants, the gate checks
and the tests run beside the layout. ``.ci/run`` from a fresh clone of
that commit passed in 54.8 minutes: the checks took 12.5 minutes, ``make
final`` 52.3 minutes (its ECO stage 39.6 minutes against 35.0 alone) with
the same final DEF, ``make early`` 114.6 s and ``make equiv-routed``
29.7 s.
