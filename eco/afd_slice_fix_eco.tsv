# metal-only patch of build/start-2.0/source/build/eco_950/afd_slice/final/afd_slice.def, written by scripts/spare_patch.py; rerun it rather than edit
# register u_share.enable2$_DFF_P_: next state changes; variables u_input.queue[1]$_DFF_P_ (far) u_input.queue[2]$_DFF_P_ (far) u_input.queue[0]$_DFF_P_ (far) u_input.drop_enable$_DFF_P_
# far part in cluster fill2: class7_fix_3 = nor2(_00399_, mux2(_00400_, _00400_, _00398_, _00398_)), driven across by its large buffer
spare	spare_fill2_buf_large_0	buf_large	fill2	u_input.queue\[1\]$_DFF_P_	14.6
spare	spare_fill2_mux2_0	mux2	fill2	u_input.queue\[1\]$_DFF_P_	14.4
spare	spare_fill2_nor2_0	nor2	fill2	u_input.queue\[1\]$_DFF_P_	14.2
connect	spare_fill2_nor2_0	A	_00399_
connect	spare_fill2_mux2_0	A1	_00400_
connect	spare_fill2_mux2_0	A2	_00400_
connect	spare_fill2_mux2_0	B1	_00398_
connect	spare_fill2_mux2_0	B2	_00398_
connect	spare_fill2_mux2_0	Y	class7_fix_2
connect	spare_fill2_nor2_0	B	class7_fix_2
connect	spare_fill2_nor2_0	Y	class7_fix_1
connect	spare_fill2_buf_large_0	A	class7_fix_1
connect	spare_fill2_buf_large_0	Y	class7_fix_3
# near part in cluster share: next state = aoi21(class7_fix_3, _12072_, _03021_)
spare	spare_share_aoi21_0	aoi21	share	u_share.enable2$_DFF_P_	16.0
connect	spare_share_aoi21_0	A1	class7_fix_3
connect	spare_share_aoi21_0	A2	_12072_
connect	spare_share_aoi21_0	B	_03021_
connect	spare_share_aoi21_0	Y	class7_fix_4
connect	u_share.enable2$_DFF_P_	D	class7_fix_4
# u_share.enable2$_DFF_P_: 4 spare cells, near part 1 gates deep
