Lockstep of the grade with revision B
=====================================

The grade's RTL differs from revision B's only in the output buffer and the
gather (the output stage of design review DR-15), and is meant to be B at
its ports, cycle for cycle, for any input. Release 2.0 showed that in a
scratch simulation only. ``make lockstep-fast`` now checks it among the
grade's own checks.

The check
---------

fast/lockstep.py copies revision B's RTL and the grade's with every module
name prefixed, and writes a ``flim_top`` with the top's ports that drives
both copies from the same inputs, hands the grade's outputs to the bench,
and compares every output with ``===`` at both edges of ``core_clk`` and of
``ahb_hclk``. The bench is the grade's (revision B's), unchanged, and each
of the twelve runs of the grade's design file runs at 0.892857 ns. A run
passes when the bench passes and the harness prints ``LOCKSTEP PASS`` with
no difference; the first difference is printed with the signal, both
values, the clock, the edge and both edge counts.

Comparison starts at the first edge after both resets at which every output
agrees. In the ten runs that start from zero that is the first edge after
the resets, and the recipe requires it. The two runs from a random start
state (``handshake`` and ``reset_transfer``) differ on ``axis_tdata`` until
the first frame's beats (1,815 and 1,509 edges, to 680 and 568 ns): the
stream FIFO's entries have no reset, the output register shows the entry at
the read pointer while ``axis_tvalid`` is low, and Verilator gives each
copy's entries their own random values. In those two runs a difference in
that first stretch would not be seen.

Results
-------

Both targets ran on the committed tree with its bench (push-during-pop
cover included).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make lockstep-fast``
     - 12 of 12 runs pass (``queues`` compares 252,032 edges, ``saturation``
       170,086)
     - about 6 min with the build, 2 min of runs
   * - ``make lockstep-fast-case``, stream stage on a registered
       ``axis_tready``, ``backpressure`` run
     - ``LOCKSTEP DIFF axis_tdata grade 0000000000000000 revision_b
       0000000100000001 at core_clk falling edge 1322 (t = 589.612 ns,
       ahb_hclk edge 294)``, 70 differences
     - about 7 min for both cases with their builds, 6 s of runs
   * - ``make lockstep-fast-case``, ``frm_busy`` one core cycle late,
       ``frames`` run
     - ``LOCKSTEP DIFF frm_busy grade 1 revision_b 0 at core_clk falling
       edge 18150 (t = 8094.900 ns, ahb_hclk edge 4047)``, 2 differences;
       the bench alone passes this run
     - (with the case above)

Why the grade's bench figures differ from B's
---------------------------------------------

Under the same seeds, release 2.0 signed off the grade with 224 pixels
under 16 counts and 246 valid random pixels (``queues`` run with
``+then=low_counts``), and revision B with 229 and 240. We ran both RTLs at
both periods with release 2.0's bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - 0.892857 ns
     - 0.961538 ns
   * - Revision B
     - 224 / 246
     - 229 / 240
   * - Grade
     - 224 / 246
     - 229 / 240

The figures follow the period and not the RTL. One random-number generator
feeds both the lanes and the AHB-Lite master, and the master draws three
numbers on every idle fabric cycle (select, address, write) and the write
data on reads. The fabric clock stays at 4 ns, so a shorter core period
gives fewer fabric cycles per core cycle: when the low-count case starts, at
core cycle 18,918 at both periods, the fabric has drawn 12,653 numbers at
0.892857 ns and 13,646 at 0.961538 ns, and the lanes draw different events
from then on. In a scratch copy of the bench (not committed) that gave the
master a generator of its own, both periods gave 219 and 251, and the lanes
drew the same 1,138,935 numbers. With the new cover in the queues run the
grade's figures are 220 and 247.
