Plain hand-off constraints
==========================

Each level's sign-off constraints take their port budgets from the mean
clock arrival at the level's registers. They get it by sourcing the sign-off
installation's ``sdc.tcl`` and calling its ``at_mean_arrival``, which
returns ``-clock CLOCK -reference_pin PIN`` for the register nearest the
tree's mean arrival. The hand-off folders used to hold copies of those
files, so they loaded only on this machine. ``constraints/`` stays as it is,
since sign-off reads the budgets that way. The hand-off folders now get
constraints written out from the final databases as plain SDC, and a load
check reads each folder in a timer that has nothing else. Every figure
below is from the final databases of release 1.1 (commit bea8400). After the
runs, the build tree's final DEF, database, netlist and SPEF of all four
folders were compared with those of the release run and are identical.

The generated files
-------------------

``flow/handoff_sdc.tcl`` runs in the router's timing session, one level,
revision, mode and corner a session. It reads that corner's libraries, the
final database and the final SPEF, then the sign-off constraints with the
clock tree counted as built, as sign-off does. It then runs every command of
the source again in a Tcl interpreter whose SDC commands only print
themselves. Variables and Tcl expressions (``lmap`` over the scan chains,
``{*}$core``) are thereby expanded, object queries stay queries, and
``at_mean_arrival`` is answered with the register that the procedure picks
in this session. Comments and section labels pass through unchanged, so
every exception keeps its written reason.

We write one file a mode and corner, named ``LEVEL_CORNER.MODE.sdc`` beside
``LEVEL_CORNER.lib``, and keep the reference register as a pin. Sign-off
times one corner a session and picks a different register in each. In the
release run it was, for the partition, ``g_bank[1].u_bank.u_queue.occupied[15]``
at SS, ``u_crossbar.g_bank[0].ahead[13]`` at TT and
``g_bank[5].u_bank.u_queue.entry[7][3]`` at FF, so one file a mode cannot
hold sign-off's constraint. With the pin, the integrator's timer measures
that register's arrival on its own parasitics, as sign-off does. A number
(budget plus one corner's mean arrival) would carry our extraction.

Each file starts with the line that names the script, database, SPEF and
source, adds ``set_units -time ps -capacitance fF`` under the title, so that
a timer with other library units warns, and adds ``set_propagated_clock
[all_clocks]`` under the port budgets. An example from the top at SS::

    # Port budgets
    # The tree is built, so each port delay counts from the clock's arrival at
    # the register nearest the tree's mean arrival at SS, picked as the
    # sign-off constraints pick it.
    set_propagated_clock [all_clocks]
    # core_clk: u_out_buffer.entry[17][38]$_DFFE_PP_/CLK
    # ahb_hclk: u_ahb_regs.u_status_rx.data_out[16]$_SDFFE_PP0P_/CLK

    # Event lanes, north edge
    set_input_delay -clock core_clk -reference_pin [get_pins {u_out_buffer.entry[17][38]$_DFFE_PP_/CLK}] -max 385 [get_ports {evt_valid* evt_data*}]

``make handoff`` writes the 24 files (4 folders, 2 modes, 3 corners) and
gathers them in place of the copies of ``constraints/*.sdc``, with the
manifest as before. Each file is redone when the content of its database,
SPEF, source constraints, partition view (at the top), the budget
procedure or the script changes. All 24 took 19 s at ``-j4``.

Load check
----------

``make check-handoff-constraints`` reads every folder, mode and corner in a
fresh OpenSTA session on one thread, with the folder's netlist, SPEF and
constraints, the kit's libraries of that corner and, at the top, the
partition's Liberty view from the partition's folder of the same revision.
Each command of the file runs first in an interpreter that knows only SDC
commands and object queries, so a ``source``, a procedure or a variable
fails even on this machine, where the sign-off procedure would resolve. The
session then fails on any warning or error while the netlist, the SPEF and
the constraints are read (a black box, or a name that matches nothing), on any
output of ``check_setup -verbose``, and when it does not finish within
900 s. The 24 sessions took 2 min 17 s at ``-j4``. All loaded with no
warning and no gap. A second run redid nothing (4 s), since no manifest
had changed.

The figures of the check against the sign-off command's own, from the
release 1.1 run (ps):

.. list-table::
   :header-rows: 1

   * - Folder
     - Mode
     - Setup at SS, hand-off
     - Setup at SS, sign-off
     - Hold at FF, hand-off
     - Hold at FF, sign-off
   * - ``flim_partition``
     - func
     - +50.5
     - +57.0
     - +8.7
     - +8.8
   * - ``flim_partition``
     - shift
     - +6,214.8
     - +6,225.5
     - +8.7
     - +8.8
   * - ``flim_top``
     - func
     - +15.5
     - +17.1
     - +12.0
     - +11.4
   * - ``flim_top``
     - shift
     - +6,081.6
     - +6,103.2
     - +12.0
     - +11.4
   * - ``flim_partition_revb``
     - func
     - +50.5
     - +57.0
     - +8.7
     - +8.8
   * - ``flim_partition_revb``
     - shift
     - +6,212.8
     - +6,223.5
     - +8.7
     - +8.8
   * - ``flim_top_revb``
     - func
     - +15.5
     - +17.4
     - +12.0
     - +11.4
   * - ``flim_top_revb``
     - shift
     - +6,081.6
     - +6,103.2
     - +12.0
     - +11.4

Where the differences come from
-------------------------------

To divide each difference, we ran the same check script by hand on the same
hand-off files, first with the release run's own extraction of that corner
in place of the folder's SPEF, then also with the release run's reference
registers (from its timing folder's ``effective.sdc``) in place of ours.
With both, all 64 figures (4 folders, 2 modes, setup and hold at SS and FF)
equal the sign-off command's to within 0.05 ps. The constraints therefore
say what sign-off's say, and the Liberty view of the partition at the top,
which is the one sign-off reads, adds nothing.

.. list-table:: Setup at SS (ps)
   :header-rows: 1

   * - Folder
     - Mode
     - Hand-off
     - With sign-off's extraction
     - And sign-off's registers
     - Sign-off
   * - ``flim_partition``
     - func
     - +50.5
     - +57.0
     - +57.0
     - +57.0
   * - ``flim_partition``
     - shift
     - +6,214.8
     - +6,225.0
     - +6,225.5
     - +6,225.5
   * - ``flim_top``
     - func
     - +15.5
     - +18.5
     - +17.1
     - +17.1
   * - ``flim_top``
     - shift
     - +6,081.6
     - +6,102.6
     - +6,103.2
     - +6,103.2
   * - ``flim_partition_revb``
     - func
     - +50.5
     - +57.0
     - +57.0
     - +57.0
   * - ``flim_partition_revb``
     - shift
     - +6,212.8
     - +6,223.3
     - +6,223.5
     - +6,223.5
   * - ``flim_top_revb``
     - func
     - +15.5
     - +18.4
     - +17.4
     - +17.4
   * - ``flim_top_revb``
     - shift
     - +6,081.6
     - +6,102.6
     - +6,103.2
     - +6,103.2

Most of each difference is extraction. The sign-off command extracts the
layout afresh with via resistances of its own, while the hand-off carries
the flow's SPEF, which holds about 9% more wire capacitance and 2% less
resistance:

.. list-table::
   :header-rows: 1

   * - Level
     - Flow SPEF
     - Sign-off extraction
   * - Partition
     - 20.5 pF, 6.58 MOhm
     - 18.7 pF, 6.71 MOhm
   * - Top
     - 44.0 pF, 9.01 MOhm
     - 40.5 pF, 9.16 MOhm

The partition's worst setup path is the same in both, from
``g_lane[0].u_slice.head_valid`` to ``g_bank[5].u_bank.u_queue.entry[14][0]``,
and its data path is 6.9 ps slower on the flow's SPEF. The top's shift
figure moves most because its worst path, from ``u_ahb_regs.data_addr[4]``
to ``ahb_hrdata``, runs through fourteen cells to an output port. On the
flow's SPEF that data path is about 23 ps slower (to bit 22, where sign-off's
worst is bit 18), and the AHB reference register arrives 4.3 ps earlier
(129.6 against 133.9 ps, each register the one nearest the mean in its own
extraction). The hold figures differ by 0.1 to 0.6 ps on other register
pairs, and with sign-off's extraction they are sign-off's.

The rest is the reference register. The procedure picks it on the parasitics
it is given, and on the flow's SPEF it picks another register than on
sign-off's extraction, in every folder and corner. Many registers lie within
a fraction of a picosecond of the mean (in the partition at SS, ours is less
than 0.001 ps from the mean of 3,049 registers). On sign-off's extraction,
swapping our register for sign-off's moves no figure by more than 1.7 ps
(the top's setup at FF). At SS the most is 1.4 ps, on the top's worst path
from ``axis_tready`` to ``u_out_buffer.fill[5]``. The register is the right
one for the parasitics that are handed off with it.

Must-fail cases
---------------

``make check-handoff-constraints-case`` copies partition A's functional
constraints at SS twice. One copy gets ``source /opt/signoff/sdc.tcl`` back
under the port budgets, the other names ``evt_ack*`` in place of the
partition's ``evt_ready*`` outputs. The target passes only when the check
fails each copy for its own reason::

    handoff load: flim_partition_SS.func.sdc line 29: invalid command name "source"
    handoff load: Warning 366: flim_partition_SS.func.sdc line 40, port 'evt_ack*' not found.
    handoff load: Warning 366: flim_partition_SS.func.sdc line 41, port 'evt_ack*' not found.
    hand-off load check caught the sourced file and the unmatched port

Commands
--------

::

    make -j4 THREADS=4 handoff
    make -j4 THREADS=4 check-handoff-constraints
    make THREADS=4 check-handoff-constraints-case
    make THREADS=4 check-spare-map check-pin-order spare-map-case pin-order-case \
      GENERATED_CHECK=build/handoff_check/generated \
      SPARE_CASE=build/handoff_check/generated/spare_case PIN_CASE=build/handoff_check/generated/pin_case

The last line shows that the spare map and pin order checks and their cases
still pass beside the new rules, with their outputs moved under
``build/handoff_check``. The sessions with sign-off's extraction and
registers ran ``checks/handoff_load.tcl`` by hand, with ``LOAD_SPEF`` and
``LOAD_SDC`` pointed at the release run's files.

Not checked
-----------

* Only OpenSTA read the files. Pin names such as
  ``u_out_buffer.entry[17][38]$_DFFE_PP_/CLK`` are given in braces, with
  their brackets literal, and another timer may want the brackets escaped.
* The TT files loaded with no warning and no gap, but their figures were not
  compared with sign-off's.
* ``set_units`` was tried only with the kit's libraries in ps and fF.
* The rules ran on the existing build tree, not from a clean clone.

The 1.12 GHz grade
------------------

``make handoff`` later also wrote and checked the grade's two folders
(``flim_partition_fast``, ``flim_top_fast``), whose functional constraints
are the grade's own and whose shift constraints are revision A's. All 36
sessions of the six folders loaded with no warning and no gap, at commit
addc1b7 on the build tree of the grade's sign-off. Against the grade's
sign-off figures of the release 2.0 run (ps):

.. list-table::
   :header-rows: 1

   * - Folder
     - Mode
     - Setup at SS, hand-off
     - Setup at SS, sign-off
     - Hold at FF, hand-off
     - Hold at FF, sign-off
   * - ``flim_partition_fast``
     - func
     - +49.6
     - +59.5
     - +8.7
     - +8.6
   * - ``flim_top_fast``
     - func
     - +14.6
     - +15.7
     - +11.9
     - +11.2

The differences have the causes found above for revisions A and B; they
were not divided again for the grade.
