# The ECOs of releases 1.4 and 1.6, which build at commit ed339fc; the Makefile
# no longer includes this file, since release 1.7 lays out every level anew.
# Functional ECOs on a released layout. Each builds in build/NAME from the final
# DEF of its base grade, which make rebuilds as released and which must match
# the committed checksum. The RTL change is the ECO's own setting in its design
# description (RTL defines) or a patch that make applies to a copy of the RTL
# file in build/NAME/rtl, which the description names in the file's place.
ECOS := lpc100_eco1 lpc5_eco1

# lpc100_eco1: the grade code 0x02 in ID bits 7:0 of the 100 MHz grade, on the
# release 1.3 layout. Only the read-data register bits 1 and 0 change.
lpc100_eco1_BASE := lpc100
lpc100_eco1_FUNC_SDC := constraints/lpc100_func.sdc
lpc100_eco1_DESIGN := design_lpc100_eco1.json
lpc100_eco1_BENCH_PERIOD := 9.95
lpc100_eco1_START_SHA256 := eco/lpc100_release_1_3.sha256
lpc100_eco1_PREFIX := eco_id_
lpc100_eco1_REGISTERS := u_reg_port.reg_rdata[0]$$_DFF_PP0_ u_reg_port.reg_rdata[1]$$_DFF_PP0_

# lpc5_eco1: a COEF_DATA write to a coefficient macro that the level lacks ends
# with reg_error, on the release 1.6 layout of lpc5, in metal alone: the new
# logic is made of the base's spare cells.
lpc5_eco1_BASE := lpc5
lpc5_eco1_FUNC_SDC := constraints/lpc_func.sdc
lpc5_eco1_DESIGN := design_lpc5_eco1.json
lpc5_eco1_BENCH_PERIOD := 12.121
lpc5_eco1_PATCH := eco/lpc5_eco1.patch
lpc5_eco1_START_SHA256 := released/lpc5_release_1_6.sha256
lpc5_eco1_METAL := 1
lpc5_eco1_PICTURE_AREA := 430 2630 630 2790
