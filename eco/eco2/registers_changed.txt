# Registers whose next state release 1.2 changes, as eco/eco2/register_changes.py
# listed them from the 1.1 and 1.2 netlists (runs/010). make eco2-register-changes
# fails when the list that it finds differs.
far_entry[30]
far_entry[31]
far_entry[62]
far_entry[63]
far_entry[94]
far_entry[95]
far_entry[126]
far_entry[127]
far_entry[158]
far_entry[159]
far_entry[190]
far_entry[191]
far_entry[222]
far_entry[223]
far_entry[254]
far_entry[255]
far_entry[286]
far_entry[287]
far_entry[318]
far_entry[319]
far_entry[350]
far_entry[351]
far_entry[382]
far_entry[383]
far_entry[414]
far_entry[415]
far_entry[446]
far_entry[447]
inject_armed
u_select.s3_entry[30]
u_select.s3_entry[31]
u_select.s3_entry[62]
u_select.s3_entry[63]
u_select.s3_entry[94]
u_select.s3_entry[95]
u_select.s3_entry[126]
u_select.s3_entry[127]
u_select.s3_entry[158]
u_select.s3_entry[159]
u_select.s3_entry[190]
u_select.s3_entry[191]
u_select.s3_entry[222]
u_select.s3_entry[223]
u_select.s3_entry[254]
u_select.s3_entry[255]
u_select.s3_entry[286]
u_select.s3_entry[287]
u_select.s3_entry[318]
u_select.s3_entry[319]
u_select.s3_entry[350]
u_select.s3_entry[351]
u_select.s3_entry[382]
u_select.s3_entry[383]
u_select.s3_entry[414]
u_select.s3_entry[415]
u_select.s3_entry[446]
u_select.s3_entry[447]
u_writeback.w_code[35]
u_writeback.w_code[36]
u_writeback.w_code[37]
u_writeback.w_code[38]
u_writeback.w_code[74]
u_writeback.w_code[75]
u_writeback.w_code[76]
u_writeback.w_code[77]
u_writeback.w_code[113]
u_writeback.w_code[114]
u_writeback.w_code[115]
u_writeback.w_code[116]
u_writeback.w_code[152]
u_writeback.w_code[153]
u_writeback.w_code[154]
u_writeback.w_code[155]
u_writeback.w_code[191]
u_writeback.w_code[192]
u_writeback.w_code[193]
u_writeback.w_code[194]
u_writeback.w_code[230]
u_writeback.w_code[231]
u_writeback.w_code[232]
u_writeback.w_code[233]
u_writeback.w_code[269]
u_writeback.w_code[270]
u_writeback.w_code[271]
u_writeback.w_code[272]
u_writeback.w_code[308]
u_writeback.w_code[309]
u_writeback.w_code[310]
u_writeback.w_code[311]
u_writeback.w_code[347]
u_writeback.w_code[348]
u_writeback.w_code[349]
u_writeback.w_code[350]
u_writeback.w_code[386]
u_writeback.w_code[387]
u_writeback.w_code[388]
u_writeback.w_code[389]
u_writeback.w_code[425]
u_writeback.w_code[426]
u_writeback.w_code[427]
u_writeback.w_code[428]
u_writeback.w_code[464]
u_writeback.w_code[465]
u_writeback.w_code[466]
u_writeback.w_code[467]
u_writeback.w_code[503]
u_writeback.w_code[504]
u_writeback.w_code[505]
u_writeback.w_code[506]
u_writeback.w_code[542]
u_writeback.w_code[543]
u_writeback.w_code[544]
u_writeback.w_code[545]
u_writeback.w_inject[0]
u_writeback.w_inject[1]
u_writeback.w_inject[2]
u_writeback.w_inject[3]
u_writeback.w_inject[4]
u_writeback.w_inject[5]
u_writeback.w_inject[6]
u_writeback.w_inject[7]
u_writeback.w_inject[8]
u_writeback.w_inject[9]
u_writeback.w_inject[10]
u_writeback.w_inject[11]
u_writeback.w_inject[12]
u_writeback.w_inject[13]
u_writeback.w_write[0]
u_writeback.w_write[1]
u_writeback.w_write[2]
u_writeback.w_write[3]
u_writeback.w_write[4]
u_writeback.w_write[5]
u_writeback.w_write[6]
u_writeback.w_write[7]
u_writeback.w_write[8]
u_writeback.w_write[9]
u_writeback.w_write[10]
u_writeback.w_write[11]
u_writeback.w_write[12]
u_writeback.w_write[13]
