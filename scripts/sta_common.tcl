# Steps shared by the scripts that run in OpenSTA without the flow's set-up

# Kit Liberty files of one corner, the releases that flow/platform.tcl reads
proc kit_liberty_files {platform_dir corner} {
  set lib_dir $platform_dir/lib/NLDM
  set lib_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set paths {}
  foreach flavor {LVT RVT SLVT} {
    dict for {group release} $lib_release {
      set path $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib
      if {![file exists $path]} {
        append path .gz
      }
      lappend paths $path
    }
  }
  return $paths
}

# Output of one command, as text. A failure prints the script's failure
# prefix (::failure_prefix) with the message and the output, and exits 1.
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    puts "$::failure_prefix [string map {"\n" " "} $message]"
    puts $text
    exit 1
  }
  return $text
}

# Each environment variable named must be set
proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      puts "$::failure_prefix $name is not set"
      exit 1
    }
  }
}
