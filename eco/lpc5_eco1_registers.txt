# Registers of lpc5 whose next state the fix changes (the proof's failing points)
u_reg_port.access_data[0]$_DFFE_PP_
u_reg_port.access_data[10]$_DFFE_PP_
u_reg_port.access_data[11]$_DFFE_PP_
u_reg_port.access_data[12]$_DFFE_PP_
u_reg_port.access_data[13]$_DFFE_PP_
u_reg_port.access_data[14]$_DFFE_PP_
u_reg_port.access_data[15]$_DFFE_PP_
u_reg_port.access_data[16]$_DFFE_PP_
u_reg_port.access_data[17]$_DFFE_PP_
u_reg_port.access_data[18]$_DFFE_PP_
u_reg_port.access_data[19]$_DFFE_PP_
u_reg_port.access_data[1]$_DFFE_PP_
u_reg_port.access_data[20]$_DFFE_PP_
u_reg_port.access_data[21]$_DFFE_PP_
u_reg_port.access_data[22]$_DFFE_PP_
u_reg_port.access_data[23]$_DFFE_PP_
u_reg_port.access_data[24]$_DFFE_PP_
u_reg_port.access_data[25]$_DFFE_PP_
u_reg_port.access_data[26]$_DFFE_PP_
u_reg_port.access_data[27]$_DFFE_PP_
u_reg_port.access_data[28]$_DFFE_PP_
u_reg_port.access_data[29]$_DFFE_PP_
u_reg_port.access_data[2]$_DFFE_PP_
u_reg_port.access_data[30]$_DFFE_PP_
u_reg_port.access_data[31]$_DFFE_PP_
u_reg_port.access_data[3]$_DFFE_PP_
u_reg_port.access_data[4]$_DFFE_PP_
u_reg_port.access_data[5]$_DFFE_PP_
u_reg_port.access_data[6]$_DFFE_PP_
u_reg_port.access_data[7]$_DFFE_PP_
u_reg_port.access_data[8]$_DFFE_PP_
u_reg_port.access_data[9]$_DFFE_PP_
u_reg_port.access_index[0]$_DFFE_PP_
u_reg_port.access_index[1]$_DFFE_PP_
u_reg_port.access_index[2]$_DFFE_PP_
u_reg_port.access_index[3]$_DFFE_PP_
u_reg_port.access_index[4]$_DFFE_PP_
u_reg_port.access_index[5]$_DFFE_PP_
u_reg_port.access_index[6]$_DFFE_PP_
u_reg_port.access_index[7]$_DFFE_PP_
u_reg_port.access_index[8]$_DFFE_PP_
u_reg_port.access_index[9]$_DFFE_PP_
u_reg_port.access_select[0]$_DFFE_PP_
u_reg_port.access_select[1]$_DFFE_PP_
u_reg_port.access_state[0]$_DFFE_PP0P_
u_reg_port.access_state[1]$_DFFE_PP0P_
u_reg_port.access_toggle$_DFFE_PP0P_
u_reg_port.access_write$_DFFE_PP_
u_reg_port.reg_ack$_DFF_PP0_
u_reg_port.reg_error$_DFF_PP0_
