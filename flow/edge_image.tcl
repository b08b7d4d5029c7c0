# Picture of the supply straps at the west die edge: LPC_DEF in, LPC_IMAGE out
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
}
read_def $::env(LPC_DEF)

# The vssd1 strap at y = 642.94 um, the short vccd1 strap 5.2 um above it, and
# the vccd1 strap at y = 717.94 um, with fill and cells left out
save_image -area {0 625 40 735} -resolution 0.05 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Shape Types/Fills} false} \
  $::env(LPC_IMAGE)
