# ============================================================================
#  port_retry.sby    Formal proof that mutant 24 keeps the outputs
# ============================================================================

# The proof task proves the three next-state claims by PDR on the abstracted
# design, and the cover task finds a run in which the mutant's inflight flop
# parts from the port's. The free task drops the bus rule on HREADY and is
# expected to fail.

[tasks]
proof
cover
free

[options]
proof: mode prove
cover: mode cover
cover: depth 40
free: mode bmc
free: depth 40
multiclock on

[engines]
proof: abc pdr
cover: smtbmc yices
free: smtbmc yices

[script]
free: read_slang -D FREE_HREADY *.sv --top port_retry_product
~free: read_slang *.sv --top port_retry_product
prep -top port_retry_product
flatten
chformal -remove t:$check a:src=xip_* %i
script abstraction.ys
setundef -undriven -anyseq

[files]
../../rtl/xip_sync.sv
../../rtl/xip_reset_sync.sv
../../rtl/xip_clock_mux.sv
../../rtl/xip_clock_gate.sv
../../rtl/xip_clocks.sv
../../rtl/xip_sram_512x32.sv
../../rtl/xip_sram_256x32.sv
../../rtl/xip_remap.sv
../../rtl/xip_ahb_port.sv
../../rtl/xip_write_arbiter.sv
../../rtl/xip_apb_shim.sv
../../rtl/xip_regs.sv
../../rtl/xip_cache_bank.sv
../../rtl/xip_cache.sv
../../rtl/xip_wbuf.sv
../../rtl/xip_capture_fifo.sv
../../rtl/xip_ram_seq.sv
../../rtl/xip_flash_seq.sv
../../rtl/sunchales_xip.sv
formal_cells.sv
port_retry_product.sv
abstraction.ys
