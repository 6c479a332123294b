# Yosys synthesis of one level onto ASAP7 at the slow corner

yosys -import

set top $::env(DESIGN)
set out $::env(OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out/lib

# Slow-corner Liberty, unpacked for ABC
set liberty_files {}
foreach flavor {LVT RVT SLVT} {
  foreach {group release} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set name asap7sc7p5t_${group}_${flavor}_SS_nldm_${release}.lib
    set path $out/lib/$name
    if {[file exists $lib_dir/$name]} {
      file copy -force $lib_dir/$name $path
    } else {
      exec gzip -dc $lib_dir/$name.gz > $path
    }
    lappend liberty_files $path
  }
}
set liberty_args {}
foreach path $liberty_files {
  lappend liberty_args -liberty $path
}

# Cells kept out of mapping
# DFFHQx4 has no scan twin, so plain flops must map to the DFFHQN cells
# that SDFH replaces one for one.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use_args -dont_use $pattern
}

# Kit cells instantiated in the RTL
foreach path $liberty_files {
  read_liberty -lib -overwrite $path
}

# Hardened blocks below this level
# A block is elaborated alone and emptied, so that this level instantiates a
# black box with exactly the block's ports.
if {[info exists ::env(BLOCK_TOP)] && $::env(BLOCK_TOP) ne ""} {
  read_slang --top $::env(BLOCK_TOP) --ignore-assertions {*}$::env(BLOCK_RTL_FILES)
  blackbox $::env(BLOCK_TOP)
}

# Elaborate
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep the units as modules, flatten the small helpers into them
foreach pattern $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $top -flatten -booth -run :fine

# Generic gates, with parallel-prefix carries
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Flops named after the registers that they hold
splitnets
yosys rename -wire t:*DFF*
opt_clean

# Flops from the first flavor, LVT, which also has the fastest clock-to-output
dfflibmap -liberty [lindex $liberty_files 0] {*}$dont_use_args
opt

# Logic mapped for delay at the clock period
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 4.0"
close $constraints
setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Units under their own module names, in place of the elaborated ones
# A module kept in several copies (the cluster's stops and rows) keeps its
# elaborated names, because the copies differ and cannot share one name.
set kept [tee -q -s result.string select -list-mod A:keep_hierarchy]
foreach module $kept {
  set plain [lindex [split $module \$] 0]
  if {[llength [lsearch -all -glob $kept "$plain\$*"]] == 1} {
    chtype -set $plain t:$module
    yosys rename $module $plain
  }
}

# Netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
tee -o $out/1_synth.stat stat -top $top {*}$liberty_args

# Summary over the flattened netlist
# Buffers and ties are left out of the logic count, as sign-off counts it.
setattr -mod -unset keep_hierarchy *
flatten
hierarchy -top $top
set statistics [tee -q -s result.string stat -json {*}$liberty_args]
set statistics [string range $statistics 0 [string first {"design":} $statistics]]
regexp {"area":\s+([0-9.]+)} $statistics -> area
set cells 0
set logic 0
set flops 0
set slvt 0
foreach {-> cell flavor count} [regexp -all -inline {"(\w+_ASAP7_75t_(\w+))":\s+(\d+)} $statistics] {
  incr cells $count
  if {![regexp {^(BUF|TIE)} $cell]} {
    incr logic $count
  }
  if {[regexp {^DFF} $cell]} {
    incr flops $count
  }
  if {$flavor eq "SL"} {
    incr slvt $count
  }
}
set summary [open $out/1_synth.stat a]
puts $summary "\nSummary of $top"
puts $summary [format "  cells         %6d" $cells]
puts $summary [format "  logic cells   %6d" $logic]
puts $summary [format "  flops         %6d" $flops]
puts $summary [format "  SLVT share    %6.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "  cell area     %8.1f um2" $area]
close $summary
