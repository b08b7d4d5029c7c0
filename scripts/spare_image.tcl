# Picture of a layout's spare islands (LPC_DEF in, LPC_IMAGE out), or of the
# part LPC_AREA (x0 y0 x1 y1 in um) with the nets LPC_NETS and their cells.
# Only the macros, the spare cells and those nets' cells and wires are kept in
# the picture's session, since the batch viewer draws no selection.
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
}
read_def $::env(LPC_DEF)
set block [ord::get_db_block]

set shown_nets {}
if {[info exists ::env(LPC_NETS)]} {
  set shown_nets $::env(LPC_NETS)
}
set kept {}
foreach name $shown_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net == "NULL"} {
    error "spare image: no net $name"
  }
  foreach iterm [$net getITerms] {
    dict set kept [[$iterm getInst] getName] 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $shown_nets} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]] && ![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

set options [list \
  -display_option {{Shape Types/Fills} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false}]
if {[info exists ::env(LPC_AREA)]} {
  save_image -area $::env(LPC_AREA) -resolution 0.1 {*}$options $::env(LPC_IMAGE)
} else {
  save_image -resolution 2.5 {*}$options $::env(LPC_IMAGE)
}
