Lane budgets derived from the tops
==================================

Release 2.0 signed off the grade's partition with its lane inputs at 415 ps
for setup and 0 ps for hold, the budget of revisions A and B, while the
grade's top met the same paths about 80 ps worse. The partition's flow
closed them at 485 and -20 ps to make up the difference, and about 28 ps of
it was not attributed (run record Budgets of the 1.12 GHz grade). We now
measure every term on each top's routed database and derive the lane budget
from it.

Method
------

``make lane-budget-fast`` (and ``-a``, ``-revb``) reads the netlists and
parasitics that each configuration's sign-off run extracted, in four
sessions of OpenSTA, one a corner and view (checks/lane_budget.tcl):

* the top with the partition's timing view, as sign-off times it, at SS and
  FF: arrival and slew at every lane pin of every partition instance, the
  input of the lane buffer that drives it, the clock at the partition's
  ``core_clk`` pin, and the lane slack;
* the partition alone under its own sign-off constraints at SS and FF:
  the clock at its reference register (the one its sign-off run picked for
  the lane inputs) and at its first clock buffer, arrival and slew at each
  lane port's first cell, and the lane slack.

The partition's budget counts from the clock arrival at its reference
register. In the top that register is inside the view, so its arrival is
taken as the clock at the partition's pin plus the partition's own insertion
from the session alone. A flat session of the grade (both netlists, every
partition's parasitics) put that register 6 to 8 ps later than this
estimate, but the top's sign-off reads the view, so the estimate is the one
that predicts it.

For every instance and lane input, checks/lane_budget.py then forms the
arrival at the pin against that register (late at SS, early at FF), adds the
extra early-late spread of the top's clock path (the 5% derates act on the
whole of the top's insertion, about 310 ps at SS up to the partition's pin,
and no pessimism is given back on a path from a port), and takes off the
delay of the partition's own driver model. The worst pin, plus a margin of
2 ps, gives the budget. The figures below are in ps, from the sign-off runs
of the layouts of release 2.0 (A, B and the grade), which release 2.1 keeps.

Derivation
----------

.. list-table::
   :header-rows: 1

   * - Term, setup at SS / hold at FF
     - Revision A
     - Revision B
     - Grade
   * - Top's lane port budget
     - 385 / 0
     - 385 / 0
     - 385 / 0
   * - Top's reference register and port driver, against the partition's
       reference register
     - +48.7 / +21.1
     - +48.5 / +21.0
     - +45.3 / +23.7
   * - Lane buffer and wire to the pin
     - +34.5 / +10.7
     - +34.4 / +10.8
     - +34.4 / +10.7
   * - Extra early-late spread of the top's clock path
     - +38.0 / -25.5
     - +37.9 / -25.6
     - +38.2 / -25.3
   * - Partition's driver model, taken off
     - -1.8 / -0.5
     - -1.4 / -0.5
     - -8.0 / -0.6
   * - Need at the worst pin
     - 504.4 / 5.8
     - 504.4 / 5.7
     - 494.9 / 8.5
   * - Derived budget with 2 ps
     - 507 / 3
     - 507 / 3
     - 497 / 6
   * - Signed-off budget
     - 415 / 0
     - 415 / 0
     - 497 / 0
   * - Worst lane slack of the top (sign-off's view)
     - +36.1 / +16.5
     - +36.2 / +16.5
     - +29.9 / +32.1
   * - Worst lane slack of the partition at its signed-off budget
     - +113.9 / +18.8
     - +114.1 / +18.8
     - +23.9 / +32.5
   * - Worst lane slack of the partition at the derived budget
     - +21.9 / +21.8
     - +22.1 / +21.8
     - +23.9 / +38.5

The worst setup pins are ``u_part2/evt_valid[0]`` (A and B) and
``u_part0/evt_valid[1]`` (grade); the worst hold pins are
``evt_data[47]`` and ``evt_data[45]`` of one partition or another. The
partition's slack at the derived budget is its slack at the signed-off
budget moved by the difference, which is exact for a change of input delay.

The 28 ps that release 2.0 left undivided is the spread term. Its run
record counted the strip's reference as 35 ps later than the partitions'
registers by their mean arrival, and the lane buffer as 10 ps over the
30 ps allowed. Measured, the reference with the top's port driver is 45 ps
after the partition's reference register at SS (its late arrival against
ours), the buffer and wire take 34 ps, and the early-late spread of the
top's clock path adds 38 ps that the partition alone never sees, because
its own tree is a third as long.

The grade
---------

The grade's partition now signs off its lane inputs at 497 ps for setup
(constraints for the grade's partition, section Event lanes, and
``[[timing.port]]`` of its configuration). Hold would allow +6 ps, and we
keep 0 ps, 8.5 ps inside the need. The lane buffers reach ``evt_valid`` over
wire that the top's own lane logic shares, with edges of 20 to 31 ps at SS
where the partition's BUFx4 gives 15 ps, so the partition's constraints put
3 fF on ``evt_valid``, which gives 24 ps, the edge at the pin whose setup
binds. ``evt_data`` pins see 9 to 10 ps at the top and keep the driver
alone.

With these constraints sign-off's timing group passes on the grade's
partition (``signoff run signoff/flim_partition_fast.toml --only timing``,
all 8 timing checks): setup at SS +23.9 ps, now on the lane inputs, and
hold at FF +8.6 ps, unchanged. The top reads +29.9 ps on the same paths, so
the partition's signed-off lane slack is 6 ps under the top's: 2 ps of
margin and 4 ps because the budget gives every pin the worst pin's arrival.
The layout did not change. The partition's flow still closes the lanes at
485 and -20 ps against the driver's own edge, which is 12 to 20 ps easier
for setup than the derived budget. The routed partition meets the derived
budget with 23.9 ps to spare, so it was not laid out again, and the flow
constraints say that a new layout should take the derived figures.

``make check-lane-budget-fast`` fails when the grade's constraints are
kinder than the budget derived from its top, and ``make
check-lane-budget-case`` runs it on a copy at 415 ps, which it must fail.
Both run with the grade's own checks in ``make signoff-fast``.

Revisions A and B
-----------------

Their released constraints are unchanged, and both partitions would meet
the budget derived from their tops: 507 ps in each, at which their lane
slack would be +21.9 ps (A) and +22.1 ps (B), against the tops' +36.1 and
+36.2 ps. A's and B's columns come from the release 2.1 run (``make
signoff`` runs ``lane-budget-a`` and ``lane-budget-revb`` at its end); the
grade's from its sign-off runs on the build tree, which the release run
repeated with the same figures. An earlier derivation of A read a sign-off
folder left from an older layout of A's top (setup +1.4 ps at SS, before
its faster lane port buffers), and gave A 532 ps and a miss of 3.1 ps; that
folder was stale, and the figures above replace it.

Not done
--------

* ``evt_ready`` keeps its 415 ps output budget in every revision; it was not
  derived from the tops.
* The strip ports (446 ps in the grade, 480 ps in A and B) were not derived
  again.
* The flat session's 6 to 8 ps between the view's clock estimate and the
  netlist's was measured on the grade only.
