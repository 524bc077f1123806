# A trial change, not part of the release's design. Its cells only read base nets and the last one's
# output is left open, so the function and the scan chains stay as they are. Its one new wire runs from
# pair B's channel to the stream-out and crosses bank 2 over the lower band.

# write data of bank 3's update unit, in pair B's channel
write_pair = AND2 A=q:u_grid.g_update[3].u_update.wdata[0]$_DFF_P_ B=q:u_grid.g_update[3].u_update.wdata[1]$_DFF_P_

# a skid buffer register of the stream-out, in the middle channel
stream_probe = AND2 A=write_pair B=q:u_grid.u_stream.skid_data[62]$_DFF_P_
