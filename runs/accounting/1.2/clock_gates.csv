# written by flow/accounting/tables.py at commit d8684d3 from the record run of 44ec973 and the sign-off record run of 44ec973
level,gate,registers,gates_behind,enable_high,enable_toggles_per_cycle,clock_pulses_passed
pse_lane,g_cursor[0].u_cursor.g_buffer[0].u_gate.u_icg,256,,0.0248,0.0496,0.0248
pse_lane,g_cursor[0].u_cursor.g_buffer[1].u_gate.u_icg,256,,0.0248,0.0497,0.0248
pse_lane,g_cursor[1].u_cursor.g_buffer[0].u_gate.u_icg,256,,0.0247,0.0494,0.0247
pse_lane,g_cursor[1].u_cursor.g_buffer[1].u_gate.u_icg,256,,0.0247,0.0494,0.0247
pse_lane,g_cursor[2].u_cursor.g_buffer[0].u_gate.u_icg,256,,0.0243,0.0486,0.0243
pse_lane,g_cursor[2].u_cursor.g_buffer[1].u_gate.u_icg,256,,0.0243,0.0486,0.0243
pse_lane,g_cursor[3].u_cursor.g_buffer[0].u_gate.u_icg,256,,0.0243,0.0485,0.0243
pse_lane,g_cursor[3].u_cursor.g_buffer[1].u_gate.u_icg,256,,0.0243,0.0485,0.0243
pse_lane,u_config.g_word[0].u_gate.u_icg,5,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[1].u_gate.u_icg,19,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[2].u_gate.u_icg,32,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[3].u_gate.u_icg,32,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[4].u_gate.u_icg,19,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[5].u_gate.u_icg,32,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[6].u_gate.u_icg,32,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[7].u_gate.u_icg,25,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[8].u_gate.u_icg,25,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[9].u_gate.u_icg,25,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[10].u_gate.u_icg,25,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[11].u_gate.u_icg,25,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[12].u_gate.u_icg,25,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[13].u_gate.u_icg,25,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_config.g_word[14].u_gate.u_icg,25,,1.74e-05,3.47e-05,1.74e-05
pse_lane,u_lp_walker.g_buffer[0].u_gate.u_icg,256,,0.0139,0.0278,0.0139
pse_lane,u_lp_walker.g_buffer[1].u_gate.u_icg,256,,0.0122,0.0243,0.0122
pse_lane,u_result_packer.g_entry[0].u_allocate_gate.u_icg,24,,0.0246,0.0493,0.0246
pse_lane,u_result_packer.g_entry[0].u_done_gate.u_icg,67,,0.0245,0.049,0.0245
pse_lane,u_result_packer.g_entry[1].u_allocate_gate.u_icg,24,,0.0246,0.0493,0.0246
pse_lane,u_result_packer.g_entry[1].u_done_gate.u_icg,67,,0.0244,0.0488,0.0244
pse_lane,u_result_packer.g_entry[2].u_allocate_gate.u_icg,24,,0.0246,0.0493,0.0246
pse_lane,u_result_packer.g_entry[2].u_done_gate.u_icg,67,,0.0244,0.0489,0.0244
pse_lane,u_result_packer.g_entry[3].u_allocate_gate.u_icg,24,,0.0246,0.0493,0.0246
pse_lane,u_result_packer.g_entry[3].u_done_gate.u_icg,67,,0.0244,0.0488,0.0244
pse_lane,u_result_packer.g_entry[4].u_allocate_gate.u_icg,24,,0.0246,0.0493,0.0246
pse_lane,u_result_packer.g_entry[4].u_done_gate.u_icg,67,,0.0244,0.0487,0.0244
pse_lane,u_result_packer.g_entry[5].u_allocate_gate.u_icg,24,,0.0246,0.0493,0.0246
pse_lane,u_result_packer.g_entry[5].u_done_gate.u_icg,67,,0.0245,0.0489,0.0245
pse_lane,u_result_packer.g_entry[6].u_allocate_gate.u_icg,24,,0.0246,0.0493,0.0246
pse_lane,u_result_packer.g_entry[6].u_done_gate.u_icg,67,,0.0244,0.0488,0.0244
pse_lane,u_result_packer.g_entry[7].u_allocate_gate.u_icg,24,,0.0246,0.0493,0.0246
pse_lane,u_result_packer.g_entry[7].u_done_gate.u_icg,67,,0.0244,0.0489,0.0244
pse_lane,all gates,3659,,,,49.101
pse_top,u_clock_divider.u_gate.u_icg,100,u_regs.g_programmed[6].u_gate.u_icg u_regs.g_programmed[7].u_gate.u_icg u_regs.g_programmed[5].u_gate.u_icg u_regs.g_programmed[4].u_gate.u_icg u_regs.g_programmed[3].u_gate.u_icg u_regs.g_programmed[1].u_gate.u_icg u_regs.g_programmed[2].u_gate.u_icg u_regs.g_programmed[8].u_gate.u_icg u_regs.g_programmed[10].u_gate.u_icg u_regs.g_programmed[11].u_gate.u_icg u_regs.g_programmed[13].u_gate.u_icg u_regs.g_programmed[14].u_gate.u_icg u_regs.g_programmed[9].u_gate.u_icg u_regs.g_programmed[0].u_gate.u_icg u_regs.g_programmed[12].u_gate.u_icg,0.5,1,0.5
pse_top,u_config.u_active_gate.u_icg,271,,1.74e-05,3.47e-05,1.74e-05
pse_top,u_regs.g_programmed[0].u_gate.u_icg,9,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[1].u_gate.u_icg,12,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[2].u_gate.u_icg,12,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[3].u_gate.u_icg,12,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[4].u_gate.u_icg,12,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[5].u_gate.u_icg,12,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[6].u_gate.u_icg,12,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[7].u_gate.u_icg,12,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[8].u_gate.u_icg,12,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[9].u_gate.u_icg,19,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[10].u_gate.u_icg,32,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[11].u_gate.u_icg,32,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[12].u_gate.u_icg,19,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[13].u_gate.u_icg,32,,0.00046,5.21e-05,0.000451
pse_top,u_regs.g_programmed[14].u_gate.u_icg,32,,0.00046,5.21e-05,0.000451
pse_top,all gates,642,,,,9.609
