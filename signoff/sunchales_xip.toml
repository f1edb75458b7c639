# ============================================================================
#  sunchales_xip.toml    Sign-off configuration of the flat block
# ============================================================================

include = "signoff/sunchales_xip.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/sunchales_xip.v"
def   = "build/final/sunchales_xip.def"
gds   = "build/final/sunchales_xip.gds"

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

# The layout reads run-time copies of the SRAM abstracts that give every input
# pin an antenna gate area, so that the router protects the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ----------------------------------------------------------------------------
#  Port drive and load, and shift-mode budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In func the scan ports carry nothing, since scan_en holds every scan flop
# on its functional input; they are given half the clk_mem period each way,
# so that none is left unconstrained.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In func rst_mem_n is released on a clk_mem edge by the AHB masters and
# has the AHB input budget, with recovery and removal at the port flops.
[[timing.port]]
name     = ["rst_mem_n"]
modes    = ["func"]
input_ns = [0.0, 4.5]

# In shift mode a quarter of the 40 ns scan_clk period is given each way.
# The tester holds the functional inputs and ignores the functional outputs
# in shift, so those keep 2 ns of hold on the tester's side; the scan ports
# keep none.
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["ahb_*", "ram_*", "flash_*", "apb_*"]
modes     = ["shift"]
input_ns  = [2.0, 10.0]
output_ns = [2.0, 10.0]

# ----------------------------------------------------------------------------
#  SRAM pins, scan and lockup latches
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive; the SDC's 1.0 ns limit holds there instead."

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan chains are stitched after global placement, and the RTL ties scan_out low until then."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain crosses between clock roots."

[[allow]]
what   = "unread_input"
names  = ["ahb_*_hburst*", "ahb_*_hprot*", "ahb_*_hmastlock", "ahb_*_htrans[0]", "apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]"]
reason = "AHB-Lite and APB inputs that the interface specification, sections 3.2 and 7.1, lets the block ignore: bursts, protection and lock, SEQ against NONSEQ, the byte lanes of a word-wide APB access, PENABLE, since an access is held from PSEL until PREADY, and write data bits 7:5, which no register field holds (section 7.2)."

# ----------------------------------------------------------------------------
#  Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
modes  = ["func"]
reason = "The APB reset reaches the pclk domain only through its reset synchronizer."

[[crossing]]
scheme = "reset"
from   = ["rst_mem_n"]
to     = ["u_clocks.u_rst_mem.u_sync.*", "u_regs.u_shim.u_mem_reset_sync.u_sync.*"]
modes  = ["func"]
reason = "The clk_mem reset is released into clk_mem, and seen on pclk, through reset synchronizers."

[[crossing]]
scheme = "other"
from   = ["rst_mem_n"]
to     = ["u_ram_fifo.*", "u_flash_fifo.*"]
modes  = ["func"]
reason = "Review finding R5: the capture FIFO write sides take rst_mem_n directly, because their strobe toggles only around read data and a synchronizer on it would never release. The strobe may run for 8 clk_mem cycles after the chip select rises at the assertion (interface specification, section 5.4), and the 16-cycle minimum length of rst_mem_n covers that tail, so the strobe is quiet at every release and no edge meets it."

[[crossing]]
scheme = "other"
from   = ["rst_mem_n"]
to     = ["u_port_i.*", "u_port_d.*", "u_port_s.*"]
modes  = ["func"]
reason = "rst_mem_n is the AHB reset of the masters and is released synchronously to clk_mem, as AHB-Lite requires (interface specification, section 2.2). The address-phase capture and response flops take it directly so that an address phase in the first cycle after release is held in wait states and served (review finding R3). The constraints time that release against clk_mem at the AHB input budget, with recovery and removal."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ram_fifo.wr_gray", "u_ram_fifo.rd_gray", "u_ram_fifo.overflow_toggle", "u_ram_fifo.overflow_toggle_seen", "u_flash_fifo.wr_gray", "u_flash_fifo.rd_gray", "u_flash_fifo.overflow_toggle", "u_flash_fifo.overflow_toggle_seen", "u_regs.u_shim.request_q", "u_regs.acknowledge_q", "u_regs.response_q", "u_regs.ready_q"]
reason = "Gray pointers of the capture FIFOs, the overflow handshake of each FIFO (the strobe side holds each toggle until the clk_mem side's seen flop returns it through a two-flop synchronizer on the strobe, so every toggle is seen however fast drops come), and the request, acknowledge, response word and ready flag of the APB handshake, each through a two-flop synchronizer. The response word loads at the clk_mem edge that raises the acknowledge and holds until the request falls. The constraints bound it to one clk_mem period, and it is first sampled a pclk period after the acknowledge synchronizer's first stage takes the acknowledge, so it is stable when used."

[[crossing]]
scheme = "qualified"
from   = ["u_ram_fifo.storage", "u_flash_fifo.storage"]
reason = "FIFO words are read only behind the synchronized write pointer."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_shim.address_q", "u_regs.u_shim.data_q", "u_regs.u_shim.write_q"]
reason = "The APB request words load at the pclk edge that raises the request and hold until the acknowledge falls. The constraints bound them to one clk_mem period, and the clk_mem side first uses them two edges after the request synchronizer's first stage takes the request, so they are stable when used."

# ----------------------------------------------------------------------------
#  Goals of release 2.2
# ----------------------------------------------------------------------------

# Workload power of release 2.1 (142.72 mW) less register-level clock
# gating (specification, section 21)
[[goal]]
figure = "power_mw"
max    = 120
