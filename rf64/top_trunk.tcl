# Core clock trunk of the derivative's top
# Revision A's trunk, partition tree, strip detour and port band roots, with
# each band root then fed from an earlier hop of the detour.
#
# Revision A starts the port bands' trees at the end of the strip's delay.
# In the derivative's top around its seventh partition layout that put the
# band spare flops about 30 ps after every functional register, and in the
# twelfth they alone set the core clock's insertion, 18 ps over the cap
# (Layout of the register-file derivative, runs 8 to 12). A spare flop times
# no path until a metal change connects it. Each hop of the detour is about
# 37 ps at SS, and a band root fed after the second hop sees the clock about
# two hops before the strip's root, near the partitions' registers. A lane
# path that a metal change launches from a band spare then has that much
# less hold margin into its partition than one from the strip, which the
# change must check. Hops 1 and 3 sit on the centre line, as the band roots
# do, so their wire to a band root is as long as from the detour's end.

source flow/top_trunk.tcl

# The hop's buffer is the detour's entry in the trunk's buffer list, which
# ends with the detour.
set hop $::env(CLOCK_BAND_HOP)
if {$hop < 0 || $hop >= $detour_hops - 1} {
    error "clock band tap: hop $hop is not before the last of $detour_hops"
}
set hop_buffer [$block findInst [get_full_name [lindex $trunk_buffers end-[expr {$detour_hops - 1 - $hop}]]]]
set band_tap [[$hop_buffer findITerm Y] getNet]
# The trunk's nets are kept from repair, so each is opened for the move
# alone.
foreach root $band_roots {
    set input [$root findITerm A]
    set old [$input getNet]
    $old setDoNotTouch 0
    $band_tap setDoNotTouch 0
    $input disconnect
    $input connect $band_tap
    $old setDoNotTouch 1
    $band_tap setDoNotTouch 1
    puts "port band: [$root getName] fed from [$band_tap getName] in place of [$old getName]"
}
