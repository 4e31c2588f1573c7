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
