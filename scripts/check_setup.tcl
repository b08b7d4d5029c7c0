# Flow settings (LPC_CONFIG) and layout (LPC_DEF) for the project's layout checks

# Settings of the flow
set settings {}
set file [open $::env(LPC_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

# Values that the levels set, from flow/grades.mk
set level_settings {}
set file [open [file join [file dirname $::env(LPC_CONFIG)] grades.mk]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*([A-Za-z_0-9]+)\s*:=\s*(.*?)\s*$} $line -> name value]} {
    while {[regexp {\$\(([A-Za-z_0-9]+)\)} $value -> inner] && [dict exists $level_settings $inner]} {
      set value [string map [list "\$($inner)" [dict get $level_settings $inner]] $value]
    }
    dict set level_settings $name $value
  }
}
close $file
proc setting {name} {
  upvar #0 settings settings level_settings level_settings
  if {![dict exists $settings $name]} {
    error "the flow's settings lack $name"
  }
  set value [dict get $settings $name]
  if {[regexp {^\$\(\$\(GRADE\)_([A-Z_0-9]+)\)$} $value -> suffix]} {
    set key $::env(GRADE)_$suffix
    if {![dict exists $level_settings $key]} {
      error "flow/grades.mk lacks $key"
    }
    set value [dict get $level_settings $key]
  }
  return $value
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

# Layout
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
}
if {![file readable $::env(LPC_DEF)]} {
  error "cannot read $::env(LPC_DEF)"
}
read_def $::env(LPC_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
