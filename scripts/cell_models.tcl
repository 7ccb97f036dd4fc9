# Standard-cell simulation models

# Turn the Liberty functions of the LVT, SLVT and RVT SS libraries into Verilog
# Cells without a function (the clock gates) are skipped here and modelled in sim/.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(CELL_MODELS)

foreach vt {LVT SLVT RVT} {
    foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_SS_*.lib*]] {
        yosys read_liberty -ignore_miss_func $file
    }
}
yosys write_verilog -noattr $output
