kind	target	spare	reason
delay	g_bank[4].u_port.queue_word[4]$_DFFE_PP_/SCD	spare_single_173_dlygate4sd3_1	worst shift hold at the fast corner, +0.0199 ns (aim +0.02 ns)
