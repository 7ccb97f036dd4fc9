# eldfell-pce sign-off: the trial metal-only revision (make trial)
#
# The trial's RTL is the release's with trial/rev02/rtl.patch, its bench expectation in the
# trial's design file of each grade (scripts/trial_design.py). Its synthesized netlist comes
# from that RTL, and its layout from the release's final database by the ECO scripts of
# trial/rev02/eco alone.

design = "build/trial/rev02/$design"

[files]
synth = "build/trial/rev02/flow/orfs/results/asap7/eldfell_pce/base/1_2_yosys.v"
odb = "build/trial/rev02/6_final.odb"
gds = "build/trial/rev02/6_final.gds"

# A metal-only change of the release's final layout
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only revision reconnects spare and tie cells that the release placed; no cell is added, removed, moved or resized"

# Faults of the bench's own checks, planted in the trial's RTL: the trial's register file is
# the patched copy in its build folder, and the coefficient unit is the release's
[[fault]]
name = "trial_status_core_reset_low"
build = "python3 trial/rev02/faults/status_core_reset_low.py"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_sticky_bit5.patch"
fails = "bench"
