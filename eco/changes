# Registers of the base whose fan-in cones the CRC stage changes
u_framer.receive_crc[*
u_framer.header_crc[*
