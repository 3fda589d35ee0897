violation type: Short
	srcs: net:u_map.read_data[3] net:_104233_
	bbox = ( 312.408, 201.06 ) - ( 312.48, 201.132 ) on Layer M3
violation type: Metal Spacing
	srcs: net:u_intake.sum_q[17] obs:
	bbox = ( 45.216, 388.8 ) - ( 45.288, 388.944 ) on Layer M2
