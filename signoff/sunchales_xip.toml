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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ----------------------------------------------------------------------------
#  Port drive and load, and shift-mode budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift mode the functional ports only have to be constrained. A quarter
# of the 40 ns scan_clk period is given each way.
[[timing.port]]
name      = ["ahb_*", "ram_*", "flash_*", "apb_*", "scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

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
