Release 1.2
===========

Release 1.2 is commit e2ef731. It adds to release 1.1 (commit bea8400) the
plain hand-off constraints and their load check (record Plain hand-off
constraints), and the delivered outline and measured clocking in the
specification and the integration notes. No RTL, constraint, testbench or
sign-off configuration of revision A or B changed. Two layout scripts gained
settings that only the 1.12 GHz grade uses (a fixed partition core and the
naming of the bank increment enables), and with the defaults they rebuild
A's and B's databases unchanged, as the run below shows.

It was made by one ``make -j4 handoff THREADS=4`` in a fresh clone of that
commit, with ``build/`` linked to a new, empty folder under /var/cache. The
run synthesized and laid out both levels of revision A, made revision B by
its ECO stages, wrote the views and the 24 hand-off constraint files, read
each of those in a fresh timing session, and ran the check's must-fail case.
It started at 06:41:39 and ended with exit status 0 after 415 s.

Sign-off was not run again. Its figures stand from release 1.1's run
(record Release 1.1), since the four final DEFs of this run are identical to
that run's, and the GDS files differ from the build tree's only in the dates
of their library and cell records.

Hand-off folders
----------------

Each of ``build/handoff/flim_partition``, ``flim_top``,
``flim_partition_revb`` and ``flim_top_revb`` holds 13 files and
``manifest.tsv``: the GDS, LEF, netlist and SPEF, Liberty at SS, TT and FF,
and the ``func`` and ``shift`` constraints at each of the three corners
(``LEVEL_CORNER.MODE.sdc``).

Load check
----------

From the run's log::

    hand-off constraints: 24 sessions loaded with no warning and no gap
    hand-off load check caught the sourced file and the unmatched port

Worst slack of each session (ps), from ``build/handoff_check/summary.tsv``:

.. list-table::
   :header-rows: 1

   * - Folder
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``flim_partition``
     - func
     - +50.5
     - +192.4
     - +259.6
     - +28.8
     - +16.8
     - +8.7
   * - ``flim_partition``
     - shift
     - +6,214.8
     - +6,447.6
     - +6,577.0
     - +28.8
     - +16.8
     - +8.7
   * - ``flim_top``
     - func
     - +15.5
     - +141.7
     - +209.1
     - +32.5
     - +19.4
     - +12.0
   * - ``flim_top``
     - shift
     - +6,081.6
     - +6,367.9
     - +6,499.1
     - +32.5
     - +19.4
     - +12.0
   * - ``flim_partition_revb``
     - func
     - +50.5
     - +192.5
     - +259.6
     - +28.8
     - +16.8
     - +8.7
   * - ``flim_partition_revb``
     - shift
     - +6,212.8
     - +6,447.6
     - +6,577.0
     - +28.8
     - +16.8
     - +8.7
   * - ``flim_top_revb``
     - func
     - +15.5
     - +141.7
     - +209.2
     - +32.5
     - +19.4
     - +12.0
   * - ``flim_top_revb``
     - shift
     - +6,081.6
     - +6,367.9
     - +6,499.2
     - +32.5
     - +19.4
     - +12.0

The setup at SS and hold at FF equal those of the build tree's check, and
their difference from sign-off's release 1.1 figures is explained in the
record Plain hand-off constraints (the flow's SPEF against sign-off's own
extraction, and the reference register picked on each).

Not run
-------

The sign-off command, the project's other checks and the landing tests were
not part of this run. The TT figures were not compared with sign-off's.
