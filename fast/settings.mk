# Revision A's partition core, 511 rows, which the grade keeps so that its
# outline, and with it every pin, is A's. The partition's floorplan is
# redone when this file changes.
FAST_PARTITION_CORE := 67.824 137.970
