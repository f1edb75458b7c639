.. ============================================================================
.. M2_port_retry_mutant.rst    Mutant 24, the data port's retry response
.. ============================================================================

=====================================
Run M2: Data-Port Retry Mutant
=====================================

Mutant 24 of the sign-off mutant run takes ``retry_valid`` out of
``response_any`` in ``u_port_d`` (``rtl/xip_ahb_port.sv`` line 261), which
changes only ``inflight_d``. The cache raises ``retry_valid[1]`` in the
decision cycle of a data-port lookup, two edges after its grant, when the line
misses, is being filled or matches a write-buffer entry that cannot forward.
The grant sets ``inflight_q``, and besides ``inflight_d`` only
``response_retry`` and ``response_park`` read it. After a retry the RTL
clears the flop and the mutant keeps it set until the port's next grant sets
both again. Through that window ``retry_request_q`` or ``wait_q`` is set in
both designs, so ``busy`` agrees, and the designs can part only if a second
data-port response arrives.

Under AHB the data port's HREADY is its own HREADYOUT through its data phase,
and HREADYOUT rises on a read only with its hit or forward response. A new
read is therefore granted only after the last one has left the cache and
write-buffer stages, no data-port response can reach the window, and no
output can differ. If HREADY is driven high while HREADYOUT is low, a second
read is taken and granted behind the first, its response lands in the window,
and the mutant asks for a lookup that the RTL does not. The testbench master
drives HREADY from HREADYOUT in every data phase
(``tb/ahb_master.sv``), so no bench run can tell the two apart, and no test
was added.

``make equiv-mutant24`` applies ``tests/cases/mutant24_port_retry.patch`` to
a copy of the RTL in ``build/mutant24``, in which only ``u_port_d`` takes a
renamed copy of the port module. It synthesizes the copy with the project's
script and compares the netlist with the unchanged RTL, both inside
``tests/port_retry/sunchales_xip_bus.v``, which ANDs the data port's HREADY
with its HREADYOUT. The run starts from the clk_mem and APB resets with scan
held off, and the registers are not paired. The equivalence checker gave no
answer (exit 2) after 9 min 50 s, when its 600 s search budget ran out. It
named ``inflight_q`` as the only point that differs under paired names and
found no relation between the registers. The whole target took 10 min 4 s
with four threads. Four other setups also gave no answer, and the mutant in
RTL form was refused as a candidate. The unchanged RTL passed ``make equiv``
in 12 s in the same session. The checker's verdict lines are kept in
``tools/``.

The argument was then proved with SymbiYosys (``make proof-mutant24``, files
in ``tests/port_retry/``). The harness holds the whole top with the same
HREADY rule and a copy of the mutant's ``inflight`` flop on the port's clock
and reset. Three assertions state that the mutant's next states of
``retry_request_q``, ``wait_q`` and ``busy_q`` equal the port's in every
reachable state. Every other flop of the mutant then follows the RTL, and
its ``inflight_q`` reaches no output. The run starts in the clk_mem reset
with ``scan_mode`` low until the first clk_mem edge, which is its only
assumption. After that edge all five clocks, both scan controls and every
input are free. Every flop outside the lookup path is cut to a free value in
each step (``abstraction.ys``), and the SRAM macros return free data. These
cuts only add behaviour, so a pass holds for the full design. The results
of the three tasks of ``port_retry.sby`` are listed below.

=========================== ============ ===================== ========
Task                        Engine       Result                Time (s)
=========================== ============ ===================== ========
proof                       abc pdr      pass, 3 assertions    27
cover (inflight flops part) smtbmc yices reached at step 8     25
free (no HREADY rule)       smtbmc yices fails at step 8       24
=========================== ============ ===================== ========

::

    summary: engine_0 (abc pdr) returned PASS
    summary:   reached cover statement port_retry_product._witness_.check_37594 at port_retry_product.sv:163.9-163.64 step 8
    summary:   failed assertion port_retry_product._witness_.check_37580 at port_retry_product.sv:158.9-158.75 step 8

In the free task two data-port reads are taken while HREADYOUT is low, the
first is retried, and the second one's retry reaches the mutant's set
``inflight_q`` in the cycle in which the RTL's new request is granted. The
mutant then asks for one more lookup. This was not followed to a top-level
output, so whether such a master can change an output was not checked. The
proof rests on the cuts, on the models of the clock gate and clock mux cells
in ``formal_cells.sv`` and on the start in reset. The RTL's own SRAM and
write-buffer assertions are left out of it. The proof was not completed
without the cuts, because the tries stopped while the model was written for
the engine, first on x bits and then on a loop through the gated port clock.
A first cover run without the cuts reached the parting of the two flops at
step 8 after 25 minutes.
