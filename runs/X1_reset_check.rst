.. ============================================================================
.. X1_reset_check.rst    Four-state reset check and its fault case
.. ============================================================================

===================================
Run X1: Four-State Reset Check
===================================

The four-state check (``make reset-x``, testbench
``tests/reset_x/tb_reset_x.sv``) simulates the RTL with every input idle,
holds both resets for 20 ``clk_mem`` cycles and runs 200 cycles after the
release. From the third cycle of reset on, it fails on any cycle in which
one of the 23 control outputs (``hreadyout``, ``hresp``, chip selects, clock
enables, output enables, ``apb_pready``, ``apb_pslverr``, ``scan_out``) is
unknown. Data outputs are not judged.

On the RTL of commit ``3af9314`` it printed the line below.

::

    RESET-X PASS: no control output unknown after reset

To see the check fail, a copy of ``xip_ram_seq.sv`` whose ``ram_cs_n`` flop
resets to an unknown value was simulated in its place. The simulator exited
with status 1 and printed these lines, with ``ram_cs_n`` as the unknown bit.

::

    RESET-X unknown control output in cycle 3: 111000x0001000000000000
    RESET-X unknown control output in cycle 4: 111000x0001000000000000

The check runs the RTL only. Gate-level runs from random start states are
part of the sign-off command's own checks.
