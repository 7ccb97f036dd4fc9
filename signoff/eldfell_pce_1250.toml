# eldfell-pce sign-off configuration, 1,250 MHz grade

# Both grades sign off the same database with the same settings
# (signoff/eldfell_pce.common.toml) and differ in their limits, SDC and design file. The
# release and the trial metal-only revision differ in their design, files, views and frozen
# start: signoff/eldfell_pce.VARIANT.toml (-D variant=trial for the trial).
include = ["signoff/eldfell_pce_1250.limits.toml", "signoff/eldfell_pce.common.toml",
           "signoff/eldfell_pce.$variant.toml"]

[vars]
variant = "release"
grade = "eldfell_pce_1250"
design = "design_1250.json"
