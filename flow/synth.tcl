yosys -import

# PATHS
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $root_dir/build/flow
set reports_dir $build_dir/reports
file mkdir $reports_dir $build_dir/lib
cd $root_dir

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set sram_macros {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}

# SLOW CORNER CELLS
# ABC reads plain text only, so the packed LVT libraries are unpacked into the build folder.
set cell_libs {}
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  set lib $build_dir/lib/asap7sc7p5t_$name.lib
  exec gzip -dc $lib_dir/asap7sc7p5t_$name.lib.gz > $lib
  lappend cell_libs $lib
}

# BLACK BOXES
foreach lib [concat $cell_libs [list $seq_lib]] {
  read_liberty -lib $lib
}
foreach macro $sram_macros {
  read_liberty -lib $lib_dir/$macro.lib
}

# RTL
# The file list, include folders and defines come from design.json when it is there.
set source_list [exec python3 - << {
import glob, json, os
if os.path.exists("design.json"):
    design = json.load(open("design.json"))
    files = design["files"]
    options = ["-I" + folder for folder in design.get("inc") or []]
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    options += ["-D" + define for define in defines]
else:
    files = ["rtl/tdi_pkg.sv"] + sorted(set(glob.glob("rtl/*.sv")) - {"rtl/tdi_pkg.sv"})
    options = []
print(" ".join(options + files))
}]
# Concurrent assertions on arrays stop the elaboration, and assertions are for simulation only.
read_slang --ignore-assertions --top tdi_lock {*}$source_list
hierarchy -check -top tdi_lock

# GENERIC SYNTHESIS
synth -flatten -top tdi_lock -noabc
opt_clean -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# CLOCK GATES
# Clock gates from the RTL wrapper are marked so that only the inferred ones are rewired. Their test enable is
# tied low by clockgate and then moved to scan_en, so that gated registers shift.
setattr -set rtl_clock_gate 1 t:ICG*
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
tee -q -o $build_dir/inferred_clock_gates.txt select -list t:ICGx1_ASAP7_75t_L a:rtl_clock_gate %d
set gate_file [open $build_dir/inferred_clock_gates.txt]
set inferred_gates [split [string trim [read $gate_file]] "\n"]
close $gate_file
foreach path $inferred_gates {
  set gate [string range $path [expr {[string first / $path] + 1}] end]
  connect -port $gate SE scan_en
}

# FLOPS
# DFFHQx4 has no scan twin, so it is kept out to allow the swap to SDFH.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFLQx4_ASAP7_75t_L
opt_clean

# LOGIC
# The adders are left to ABC, whose map command is used because it sizes for delay. The default script left
# the range slot compare about 90 ps short at SS.
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
set abc_script {+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,{D},-c;dnsize,{D},-c}
abc -D 1000 -script $abc_script {*}$abc_libs -constr $constraint_file -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean

# TIES AND BUFFERS
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# REPORTS
set stat_libs {}
foreach lib [concat $cell_libs [list $seq_lib]] {
  lappend stat_libs -liberty $lib
}
foreach macro $sram_macros {
  lappend stat_libs -liberty $lib_dir/$macro.lib
}
tee -q -o $reports_dir/synth_stat.txt stat {*}$stat_libs

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
