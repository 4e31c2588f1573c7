# Layout settings of the register-file derivative
# Every stage of the derivative is redone when this file changes.

# Two logic columns of four banks, each faced by a column of five register
# files and one of three, every pin edge facing its logic column. A bank's
# two macros share a column, except bank 2's and bank 6's, which face each
# other across their logic column at the south. The columns of three leave
# the middle of the north free for the lane slices and the grant.
RF64_SRAM_COLUMNS := west:MY:2.0,1.1,1.0,0.1,0.0 centre-west:R0:2.1,3.0,3.1 \
  centre-east:MY:6.1,7.0,7.1 east:R0:6.0,5.1,5.0,4.1,4.0
RF64_PARTITION_SHAPE := 82.0 155.0

# The partition's core, in um. Left to the shape above, each change of the
# constraints moved the cell area and with it the outline by a site or so,
# which narrowed the top's channels and moved its clock branches. The core
# of the seventh layout holds the top's floorplan at 738.720 x 179.550 um
# with channels of 10.152 um.
RF64_PARTITION_CORE := 81.000 153.360

# Setup repair at placement took the port buffer of swp_addr[7] out of the
# partition, which then met logic at its pin. It takes no buffers out of the
# partition.
RF64_PARTITION_SETUP_REPAIR_ARGS := -skip_buffer_removal

# The top's clock trunk: revision A's, with the port bands' trees tapped
# from the strip's detour after the hop given here (0 is the first), in
# place of its end.
RF64_CLOCK_BAND_HOP := 1
