# instance	pin	net
# SET TERM
spare_c03_nor2_0	A	_08528_
spare_c03_nor2_0	B	_05743_
spare_c03_nor2_0	Y	eco2_no_event
spare_c03_aoi22_0	A1	eco1_08635
spare_c03_aoi22_0	A2	eco1_08628
spare_c03_aoi22_0	Y	eco2_dropped_not_full
spare_c03_aoi21_0	A1	eco2_no_event
spare_c03_aoi21_0	A2	_05700_
spare_c03_aoi21_0	B	eco2_dropped_not_full
spare_c03_aoi21_0	Y	eco2_overflow_set
# FLAG
spare_c02_aoi21_0	A1	net1592
spare_c02_aoi21_0	A2	_08529_
spare_c02_aoi21_0	B	eco2_overflow_n
spare_c02_aoi21_0	Y	eco2_overflow_hold
spare_c03_oai21_0	A1	eco2_overflow_set
spare_c03_oai21_0	A2	eco2_overflow_hold
spare_c03_oai21_0	B	_04507_
spare_c03_oai21_0	Y	eco2_overflow_next_n
spare_c03_inv4_0	A	eco2_overflow_next_n
spare_c03_inv4_0	Y	eco2_overflow_next
spare_c02_sdfh_0	D	eco2_overflow_next
spare_c02_sdfh_0	QN	eco2_overflow_n
# READ MULTIPLEXER
spare_c02_nor2_0	A	eco1_08488
spare_c02_nor2_0	B	eco2_overflow_n
spare_c02_nor2_0	Y	eco2_read_overflow
spare_c02_oai21_0	A1	eco1_08511
spare_c02_oai21_0	A2	eco2_read_overflow
spare_c02_oai21_0	Y	eco2_read_value_5_n
spare_c02_inv2_0	A	eco2_read_value_5_n
spare_c02_inv2_0	Y	eco2_read_value_5
u_packet.rsp_stage_word[5]$_DFF_P_	D	eco2_read_value_5
# SCAN
spare_c02_sdfh_0	SI	_00644_
spare_c02_sdfh_0	SE	net961
spare_c02_inv4_0	A	eco2_overflow_n
spare_c02_inv4_0	Y	eco2_scan_overflow
u_packet.rsp_stage_word[18]$_DFF_P_	SI	eco2_scan_overflow
