# Gate netlist of the line-fetch ECO logic, mapped at the slow corner like the
# release netlist. Flops take the first Vt; the ECO stage swaps them to scan flops.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach kind {AO INVBUF OA SIMPLE} {
  foreach vt {LVT RVT} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
  }
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}

foreach lib [concat $libs $seq_lib] {
  yosys read_liberty -lib $lib
}
yosys read_verilog -sv $::env(ECO_LOGIC)
yosys synth -flatten -top tmu_fetch_eco
yosys splitnets
yosys rename -wire t:*DFF*
yosys opt -purge
yosys dfflibmap -liberty $seq_lib {*}$dont_use
yosys opt
set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
yosys abc {*}$abc_libs {*}$dont_use -D 889
yosys opt_clean -purge
yosys check -assert
yosys tee -o $::env(ECO_NETLIST).stat stat {*}$abc_libs
yosys write_verilog -noattr -noexpr $::env(ECO_NETLIST)
