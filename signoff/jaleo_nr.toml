# =============================================================================
# jaleo_nr.toml
# Sign-off configuration of the Jaleo-NR block
# =============================================================================

include = "signoff/jaleo_nr.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/jaleo_nr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/jaleo_nr/base/6_final.odb"
gds   = "build/flow/results/asap7/jaleo_nr/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jaleo_nr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jaleo_nr_shift.sdc"]

# -----------------------------------------------------------------------------
# SRAM models
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"
