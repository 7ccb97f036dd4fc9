# eldfell-pce sign-off configuration, 1,125 MHz grade

# Both grades sign off the same database with the same settings
# (signoff/eldfell_pce.common.toml) and differ in their limits, SDC and design file. The
# release and the trial metal-only revision differ in their design, files, views and frozen
# start: signoff/eldfell_pce.VARIANT.toml (-D variant=trial for the trial).
include = ["signoff/eldfell_pce.limits.toml", "signoff/eldfell_pce.common.toml", "signoff/eldfell_pce.$variant.toml"]

[vars]
variant = "release"
grade = "eldfell_pce"
design = "design.json"
