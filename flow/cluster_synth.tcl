# Yosys synthesis of the cluster onto ASAP7 at the slow corner, every tile a black box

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

# Cells kept out of mapping, as for the tile
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use_args -dont_use $pattern
}

# Kit cells instantiated in the RTL
foreach path $liberty_files {
  read_liberty -lib -overwrite $path
}

# Tile ports
# The tile is elaborated alone and emptied, so that the cluster instantiates
# a black box with exactly the tile's ports.
read_slang -j $::env(THREADS) --top rxbf_tile --ignore-assertions {*}$::env(TILE_RTL_FILES)
blackbox rxbf_tile

# Elaborate
read_slang -j $::env(THREADS) --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Replicated registers in modules of their own, the rest flat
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

# Flops from LVT, which has the fastest clock-to-output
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

# Netlist and report
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
tee -o $out/1_synth.stat stat -top $top {*}$liberty_args
