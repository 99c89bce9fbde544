r35: release 3.0, placement probe with the line store's registers held at the pairs
===================================================================================

On r33's floorplan, a second placement region held the buffer select's
registers, the palette input register, the write data register, the macro
controls and the row assembly (``u_line_store.blk_pixels``, ``wdata_q``,
``read_sel``, ``addr_p*``, ``ce_p*``, ``we_p*``, ``u_pixel_in.row_pixels``,
``in_data``) in the channels and the strip under the pairs, so that only the
block's pixels would cross to the logic region (placement and global-route
probe, 4 threads, on the working state before 7dac71f; the region's code was
not kept).

The soft blockages over the channels held these registers out of them too,
so they were packed into the 5.5 um strip along 208 um, and every net from
them to the logic region and to the pins ran along it. The nets across
``u_ram_l1_p1`` rose from 1,230 to 3,816, and 29.4% of the die was above what
routing can fill, up to 1,674%. Setup at placement was +28.7 ps with 66,400
placed cells. Rejected; r33's arrangement stays.
