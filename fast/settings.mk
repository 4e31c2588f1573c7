# Layout settings of the 1.12 GHz grade
# Every stage of the grade is redone when this file changes.

# Revision A's partition core, 511 rows, which the grade keeps so that its
# outline, and with it every pin, is A's.
FAST_PARTITION_CORE := 67.824 137.970

# Setup repair at placement took the port buffer of swp_addr[9] out of the
# partition, which then met logic at its pin. It takes no buffers out of the
# partition. At the top the same setting left a register path 14 ps short,
# and the top's port buffers all stayed.
FAST_PARTITION_SETUP_REPAIR_ARGS := -skip_buffer_removal
