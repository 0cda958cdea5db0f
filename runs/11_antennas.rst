Run 11: antenna figures in the abstracts and diodes from them
==============================================================

Run 11 is a development build towards release 1.1. It adds antenna figures to both
levels' abstracts, reads them at the top in place of a diode beside every partition pin,
and checks both levels with the kit's antenna deck in a stricter reading. It is not a
release build: it was made stage by stage, and the flow changed during it, as set out
below. Release 1.0 stays signed off and buildable from commit ac4de22.

Builds
------

Three builds ran side by side at 8 threads a stage:

- **11a**, the partition and top of commit 08f49bf (``flow/lef_antennas.py``, the new
  ``flow/block_antennas.tcl``), in one build folder. The partition's stages are those of
  release 1.0, and its views from synthesis to the routed repair equal run 10's: its
  Liberty and SDC views are byte-identical to the committed ones, and its routed repair
  ended at setup +0.095 ns and hold +0.049 ns, as run 10's did. Only its abstract gained
  the antenna figures. The top was built from its synthesis on that abstract.
- **11b**, the partition of the flow that follows from 11a's findings (every diode moved
  beside its gate's Metal2 track, and the stricter count in every routed stage), from
  11a's clock tree stage on.
- **10r**, release 1.0's top rebuilt at commit ac4de22 on 11a's partition stages, for the
  figures before the change. It ran at the lowest priority, after the other two.

Later builds:

- **11c**, both levels with the flow of commit 941aaf2: 11b's partition carried on to its
  GDS and views, and a top built on it from its floorplan (below).
- **11d**, the top of commit 59b404d, whose partition abstract states each input's
  antenna ratio inside the partition (below), from its floorplan to its routed repair.

State before 11c:

- 11a's partition: GDS, views and a normal sign-off run with the annotated abstract,
  SIGNOFF PASS (31 passed, lock included): the abstract is the only view that changed.
- 11a's top: built to its routed stage (``route.odb``) with commit 08f49bf's flow; its
  routed repair was still running, with commit d6cf8ee's flow, when this record was
  written. No GDS, stricter deck or sign-off run of it is in this record.
- 11b's partition: through its routed repair's first round of the last repair (setup
  -0.004 ns and 12 slew and load misses before it; +0.104 ns, hold +0.057 ns and 3 misses
  after it, so a second round was routing at this stop). The stricter deck ran on the
  GDS streamed from that round's DEF (a scratch stream with the flow's own streaming
  settings, not ``make part-gds``) and marked nothing (below).
- 11a's top and 10r were stopped at the end of the session to give 11b the machine: 11a's
  top in its routed repair, 10r in its detailed route. Their figures here are from their
  global-route and route stages.

.. image:: images/run11a_top_route.png
   :width: 480

11a's routed top (``route.odb``), before its routed repair.


Antenna figures in the abstracts
--------------------------------

``flow/lef_antennas.py`` reads a level's final database with OpenROAD's Python interface
and writes, into the abstract that ``write_abstract_lef`` gives, each signal pin's
partial metal and cut area by layer and the diffusion and gate area joined to it through
each layer (Integration, Antennas). The partition's abstract is written so in the stage
whose views the top reads (``flow/abstract.tcl``) and in the delivered views
(``flow/views_corner.tcl``); they differ only in the first comment line. In 11a's
partition all 223 signal pins have figures: 147 inputs, each with gate area (one of them,
``cfg_wdata[21]``, also with a diode's diffusion inside), and 76 outputs, each with its
driver's diffusion. The partition routes many pins' nets above the pins' own layer
(Metal3): 25 outputs join their driver on Metal3, 22 only from Metal4 and 29 only from
Metal5, and the inputs reach their gates from Metal3 (45), Metal4 (65) and Metal5 (37).
An excerpt of the delivered abstract::

   PIN cfg_rdata[8]
     DIRECTION OUTPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.7013 LAYER Metal1 ;
     ANTENNAPARTIALMETALAREA 32.3287 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 2.3910 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
     ANTENNAPARTIALCUTAREA 0.1083 LAYER Via2 ;
     ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
     ...

The gate and diffusion areas of four pins, against a count from the delivered Verilog
netlist and the cells' and memories' LEF alone (``tests/antenna/count_pins.py``), which
adds each pin on the net at its largest figure:

.. list-table:: 11a partition
   :header-rows: 1
   :widths: 22 30 24 24

   * - Pin
     - Kind
     - Abstract (highest layer)
     - Netlist and LEF
   * - ``clk_core``
     - input reaching two gates
     - gate 2.9016
     - 2 gates, gate 2.9016
   * - ``cfg_rdata[8]``
     - output
     - diffusion 0.7086
     - diffusion 0.7086
   * - ``cfg_wdata[21]``
     - input with a diode inside
     - gate 0.1807, diffusion 2.0154
     - 1 gate, gate 0.1807, diffusion 2.0154
   * - ``test_mode``
     - input
     - gate 0.1807
     - 1 gate, gate 0.1807

The top's diodes
----------------

11a's top read the annotated partition abstract from its floorplan on. Before global
routing, ``flow/block_antennas.tcl`` found 51 outputs of the abstract whose driver joins
above the pin's layer and placed 206 diodes beside the gates of their 204 nets in the four
partitions, where release 1.0 placed 886 beside every partition input and every gate that
a partition drives (10r's global route stage: ``antennas: 886 diodes beside the
partitions' pins and the gates that they drive``). The antenna repair, which now sees
the partitions' gate and diffusion areas, then found 220 violations after global routing
and inserted 151 diodes in three rounds; release 1.0's found 187 and inserted 135 (98, 29
and 8 in three rounds, 10r's log; an earlier text of this record gave only the last
round, 7 found and 8 inserted). After detailed routing it found 62 nets and inserted 93,
9, 5, 1 and 1 diodes in five rounds, ending with no violation::

   [INFO ANT-0002] Found 62 net violations.
   [INFO GRT-0015] Inserted 93 diodes.
   ...
   [INFO ANT-0001] Found 0 pin violations.

11a's routed top has 466 diodes (206 of its own, 260 of the repair). Global routing
after repair gave setup +0.45 ns and hold -0.07 ns on one endpoint, against +0.51 ns
and +0.08 ns in release 1.0; the routed repair repairs hold on the extracted route.

The stricter count (below) on 11a's routed top, before its routed repair, gives 137
gates at 150 or more, 40 at 180 or more and 7 at 200 or more: five partition inputs
whose gates the partition joins from Metal4 (the worst ``u_part3`` ``frm_data[47]`` at
256.81 on Metal4), a hold buffer on a stream input's net, where the top has no driver
(``hold12161/A`` on ``frm_tdata[76]`` at 203.53), and one on an internal net
(``hold13402/A`` on ``frame_time[26]`` at 200.35). Its routed repair, which ran with the
flow of commit d6cf8ee (below), adds a diode beside each gate at 180 or more in each
routed session.


What sign-off's antenna check reads of a block
----------------------------------------------

Sign-off's antenna check is OpenROAD's ``check_antennas``. A small layout, an inverter
driving a block pin through 24 um2 of Metal2 at the block and 120 um2 of Metal3
(``tests/antenna/block_pin.sh``, a probe), showed what it reads of a block pin::

   none                   Found 0 net violations     Metal2 cumulative ratio -
   gate                   Found 1 net violations     Metal2 cumulative ratio 480.40
   gate_partial_metal     Found 1 net violations     Metal2 cumulative ratio 480.40
   gate_diff              Found 0 net violations     Metal2 cumulative ratio -
   gate_diff_on_metal4    Found 0 net violations     Metal2 cumulative ratio -
   gate_on_metal4         Found 1 net violations     Metal2 cumulative ratio 480.40
   gate_two_layers        Found 1 net violations     Metal2 cumulative ratio 240.20

It reads its gate area (ratio 480.40 against 200 on Metal2 with 0.05 um2 stated),
its diffusion (no violation with 1.0 um2 stated), but not the layer of either statement
(a gate area stated on Metal4 alone still counted on Metal2; with two layers it took the
larger area on every layer) and not the partial metal area (100 um2 more on Metal2
changed no ratio). It therefore sees the partitions' gates and drivers, but not that 51
of the partition's 76 outputs join their driver only above the pin's layer (the
partition routes them through Metal4 or Metal5 to the Metal3 pin), nor the partition's
own metal on a net. For those outputs the top keeps a diode beside each gate that they
drive (``flow/block_antennas.tcl``); every other net across an edge is left to the
antenna repair, which now sees the partitions' pins.

The stricter deck
-----------------

``tests/antenna/run.sh`` makes the stricter copy of the kit's ``antenna.drc`` with the
substitutions that the sign-off command's closing notes give for this kit, stops if any
of them no longer matches, runs it with KLayout and lists the marked gates
(``tests/antenna/report.py``), failing on any. ``make antenna-fault`` runs it on an
inverter with a 200 um Metal1 strip on its input: it marks the gate at 273.38 on Metal1
and the target passes only because the check failed. It runs in ``make ci``.

The partition's own gates
~~~~~~~~~~~~~~~~~~~~~~~~~

On 11a's partition GDS alone, which is release 1.0's, the deck ran in 714 s and marked
two gates, each as two halves::

   antenna: 18 markers at 4 gates
     Ant.b_Metal3  202.83  cell rdet_part at (472.95, 929.48) um
     Ant.b_Metal4  200.06  cell rdet_part at (1088.17, 157.80) um

These are run 09's marks that its record placed in partition 0 (200.1 to 202.8); they are
in every partition. The first lies inside the histogram memory, under its ``B_DIN[18]``
pin (net ``net7587``); the second is the ``D`` pin of ``frame_time[12]_reg``. The
router's own check passed both: on ``net7587`` it read a cumulative ratio of 187.03 on
Metal3, since it leaves out the memory's own metal under the pin (1.794 um2 on Metal2 by
the memory's abstract).

``flow/lef_antennas.py`` (ratios) reckons each gate's ratio as the stricter deck does:
on each layer, the layer's metal in the gate's piece of the net through that layer and
those below, over the gate area in the piece, or nothing where more than 0.16 um2 of
diffusion is joined, summed over the layers. It reads the pins' figures from the cells',
memories' and partition's abstracts. On 11a's partition it gave 201.69 for ``B_DIN[18]``
and 200.06 for ``frame_time[12]_reg``, and listed 40 gates at 150 or more. Each routed
stage now adds a diode beside every gate at 180 or more, 90% of the ratio
(``strict_antenna_repair`` in ``flow/diode_place.tcl``).

On 11b's partition, from the clock tree stage on with the new flow, the count added 14
diodes after the first detailed route (gates from 180.67 to 201.69, ``B_DIN[18]`` of the
histogram memory first) and none in its second pass; the routed repair's new route then
left 2 gates at 180 or more, which got diodes, and none after::

   strict_antenna_repair: diode strict_diode_27 on net7587 for u_hist_ram.g_256x32.u_macro/B_DIN[18] at 201.69 on Metal3
   ...
   strict_antenna_repair: 14 diodes added
   lef_antennas: 69254 gates, 0 at a ratio of 180 or more; listed in build/flow/part/strict_probe.tsv


The stricter deck on that GDS of 11b's partition, after the last repair's first round::

   antenna: /var/cache/wt/an11b/round1.gds (rdet_part), stricter deck, 6 threads
   antenna: deck ran in 908 s
   antenna: 0 markers at 0 gates
   antenna: no gate above the limit

against release 1.0's two gates at 202.83 and 200.06.

Diode joins
~~~~~~~~~~~

``flow/lef_antennas.py`` (diodes) lists each diode with the lowest layer through which it
is in one piece with a gate of its net and the lowest layer through which a wire segment
joins that gate. In 11a's partition, whose diodes the router's repair placed, 22 of 36
diodes joined their gate on that lowest layer and 14 above it, mostly on Metal3 from the
next row. ``flow/diode_place.tcl`` now moves every diode to a free site in the row nearest
the gate's pin, with its pin on the gate pin's Metal2 track, in the sessions that add
diodes.

In 11b's routed partition (route stage), where every diode was moved, 35 of 41 diodes
join their gate on the lowest layer of its wire and 6 above it: two had no free aligned
site, and the router took the others through Metal3 or Metal4 all the same. The count of
the gates' ratios, not the join, decides whether a gate is protected, and it found none
at 180 or more after the last repair.


Floorplan reason
----------------

The specification's floorplan section now states why the dwell record and the report
queue stand at the north end of the spine, with the figures of 11a's routed top from
``scripts/report_paths.tcl`` (slow corner, extracted wires, before the routed repair)::

   report_paths: report queue read data (32 pins) to the output registers
   Startpoint: u_track.u_queue.u_queue.g_256x32.u_macro
   Endpoint: rpt_tdata[27]_reg
        2    0.022    0.090    5.463    9.452 ^ u_track.u_queue.u_queue.g_256x32.u_macro/A_DOUT[27]
        ... six buffers ...
                       0.462    0.128   11.115 ^ rpt_tdata[27]_reg/D (sg13g2_sdfrbpq_1)
                                         0.498   slack (MET)
   report_paths: output registers to rpt_tdata and rpt_tvalid
   Endpoint: rpt_tdata[42] (output port clocked by clk_core)
                 2.795   slack (MET)
   report_paths: rpt_tready into the design
   Endpoint: queue_words[8]_reg
                 0.932   slack (MET)

Nothing in the layout changed for it.


11c: both levels with the flow of commit 941aaf2
-------------------------------------------------

11c builds both levels with the flow of commit 941aaf2. Its partition is 11b's:
11b ran from the clock tree stage with commit d6cf8ee, and commit 941aaf2 changed only how
``flow/diode_place.tcl`` treats hard placement blockages, of which the partition has none
(its global-route database holds no blockage). Its stage keys were therefore written
again by hand for the new script and its databases kept; a release build, which starts
from an empty folder, builds it again. Its top was built from its floorplan on the
partition's new abstract.

The top's first global-route stage with commit d6cf8ee stopped on the detailed placer's
check (``DPL-0033``, ``ANTENNA_43`` not in a row): a repair diode had been moved into a
memory's halo, whose hard blockage leaves rows under it that the placer counts as none.
Commit 941aaf2 keeps the moves out of hard blockages, and the stage then passed.

The partition
~~~~~~~~~~~~~

The partition's routed stages added diodes in three ways: the router's repair after each
detailed route, and the stricter count's 14, 2 and 1 after them (the first 14 from 180.67
to 201.69, the histogram memory's ``B_DIN[18]`` first, as in 11b). Its final database has
56 diodes, against 36 in release 1.0's; 41 of them join their gate on the lowest metal of
the gate's wire and 15 above it (``make antenna-part``'s list). The last routed repair
took three rounds::

   eco_final: round 1: 12 slew and load violations, setup -0.004 ns, hold 0.057 ns
   eco_final: round 2: 3 slew and load violations, setup 0.104 ns, hold 0.057 ns
   eco_final: round 3: 0 slew and load violations, setup 0.085 ns, hold 0.058 ns
   eco_final: done, slew, load and timing are met

The stricter deck on the flow's own GDS of it (``make antenna-part``, 4 threads)::

   antenna: /var/cache/wt/flow/part/final.gds (rdet_part), stricter deck, 4 threads
   antenna: deck ran in 948 s
   antenna: 0 markers at 0 gates
   antenna: no gate above the limit

Its sign-off run, with its views copied to ``views/rdet_part`` (they are committed), the
locked limits in place and no ``--record``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  antenna      1 of 1 items passed, 78 s
   ...
   figures: ... cell_area_um2=5.5551e+05 ... power_mw=17.041 period_ns=8.696
     setup_slack_ns=0.084656 hold_slack_ns=0.058475 timed_endpoints=40506 ...
   SIGNOFF PASS rdet_part: 31 passed; not applicable: frozen, levels, faults

``scripts/physical_report.tcl`` gives a utilization of 54.3%, as in release 1.0.

The top
~~~~~~~

11c's top read the partition's new abstract, in which 54 outputs join their driver above
the pin's layer (51 in 11a's, whose partition routed differently). Before global routing
``flow/block_antennas.tcl`` placed 218 diodes beside the gates of 216 nets, and moved 172
of them beside their gates' Metal2 tracks (46 had no free aligned site). The antenna repair
after global routing found 210 violations and inserted 184 diodes in three rounds (144, 31
and 9), of which 136 were moved; global routing then had no overflow, setup +0.42 ns and
hold +0.06 ns (release 1.0's rebuild 10r: +0.51 ns and +0.08 ns). After the repair
diodes were moved, the router's check found 10 nets over the limit on the global routes;
the rounds after detailed routing repair what it finds there.

After the first detailed route the router's check found 67 nets and the repair inserted 92
diodes, then 2 nets and 2 diodes, then none. The stricter count found 47 gates at 180 or
more, 7 of them at 200 or more, the worst two partition inputs that the partition joins
from Metal5 and Metal4::

   strict_antenna_repair: diode strict_diode_496 on net11130 for u_part0/frm_data[29] at 244.13 on Metal5
   strict_antenna_repair: diode strict_diode_497 on net11449 for u_part1/frm_data[50] at 244.12 on Metal4
   ...
   strict_antenna_repair: 47 diodes added

Each new route changed some of the other gates on the same nets: the second count found
5 (``part_frm_time[111]_reg/D`` at 246.38 on the net of ``part_frm_time[47]_reg/D``, which
had a diode from the first count), the third 2, and the stage ends after three counts, so
the wires of its last route were not counted in it. The routed stage has 550 diodes: 218
of ``flow/block_antennas.tcl``, 278 of the router's repair and 54 of the count.

.. image:: images/run11c_top_route.png
   :width: 480

11c's routed top (``route.odb``), before its routed repair.

The stricter deck on the routed top, before its routed repair, marked three gates::

   antenna: /var/cache/wt/an11c/route.gds (rdet_top), stricter deck, 4 threads
   antenna: deck ran in 2214 s
   antenna: 20 markers at 6 gates
     Ant.b_Metal4       211.11  cell rdet_top at (1948.67, 955.31) um
     Ant.b_Metal5       203.78  cell rdet_top at (1951.56, 968.70) um
     Ant.b_Metal5       203.08  cell rdet_top at (1425.73, 1286.24) um
   antenna: FAIL

(each gate is marked as two halves; the GDS is a scratch stream of the route stage's DEF
with the flow's streaming settings and the partition's GDS merged, not ``make top-gds``).
All three lie inside partitions, each the input of a hold buffer that the partition joins
to one of its inputs only from Metal4 or Metal5: ``hold11743`` on ``frm_data[29]`` and
``hold11595`` on ``frm_data[24]`` in ``u_part3``, ``hold11876`` on ``cfg_addr[3]`` in
``u_part1``. The deck's figures of the first show the cause::

   m1_ratio 0.72  m2_ratio 45.23  m3_ratio 4.59  m4_ratio 160.57  sum_m1_m4 211.11

The top's count had put that gate at 160.57, the Metal4 term alone: the abstract stated
the gate area from Metal4 up, so below Metal4 the count saw no gate, and the gate's own
pieces inside the partition on Metal1 to Metal3 (50.54 together) were in no figure of the
abstract. Sign-off's antenna check reads no such figure either.

Since commit 59b404d the abstract states, for each input, the largest cumulative ratio of
a gate's pieces inside the partition below the layer at which the partition joins it to
the pin, as ``ANTENNAMAXAREACAR`` on the pin's layer, the statement that LEF gives a
hierarchical block for this (``flow/lef_antennas.py``, from the same count on the
partition's database); the top's count adds it at the join. The kit's memory abstracts
state ``ANTENNAMAXAREACAR`` with the pin's own metal in it, which the count adds already,
so it reads the statement only from abstracts outside the kit. On the same databases::

   frm_data[29]   ANTENNAMAXAREACAR 50.5376 LAYER Metal3     (deck sum_m1_m3 50.5376)
   cfg_addr[3]    ANTENNAMAXAREACAR 48.9388 LAYER Metal3     (deck sum_m1_m2 48.9388)
   frm_data[24]   ANTENNAMAXAREACAR 28.7446 LAYER Metal3     (deck sum_m1_m3 29.2150)

and the count on 11c's routed top gives 211.11, 203.31 and 203.08 for the three gates that
the deck put at 211.11, 203.78 and 203.08, and two more partition inputs at 184.85 and
184.49, which the flow would give diodes. For the partition's own gates, and for the top
with an abstract without the statement, its figures are unchanged (every gate at 100 or
more on the partition's last database, and every one at 150 or more on the top's routed
database, compared line by line). The block-pin probe (``tests/antenna/block_pin.sh``)
shows that sign-off's antenna check does not read the statement: with 0.5 um2 of gate
(a Metal2 ratio of 48) and 180 stated inside, it finds no violation.

11c's top was stopped in its routed repair to give 11d the machine; its later figures are
not in this record.

11d: the top of commit 59b404d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

11d takes 11c's partition with the abstract that ``make views`` writes with commit
59b404d: the same layout, timing views and standalone SDC, and ``ANTENNAMAXAREACAR`` on
147 inputs (the three inputs above at 50.54, 48.94 and 28.74). The partition's stage keys
were written again by hand for the new script, whose count of the partition's own gates is
unchanged (above). Its top was built from its floorplan; its global-route stage gave the
same figures as 11c's (218 diodes of its own, 184 of the repair, setup +0.42 ns), since
only the count in the routed stages reads the new statement.

Its route stage ran at 8 threads beside the release build (Run 12) in 2 hours 37 minutes.
The router's repair after the first detailed route found 67 nets and inserted 92 diodes,
then 2 and 2, then none, as in 11c. The stricter count, which now adds each input's inside
ratio at the partition's join, found 52 gates at 180 or more, 10 of them at 200 or more,
all partition inputs but one hold buffer on a stream input::

   strict_antenna_repair: diode strict_diode_496 on net11130 for u_part0/frm_data[29] at 294.67 on Metal5
   strict_antenna_repair: diode strict_diode_497 on net11449 for u_part1/frm_data[50] at 254.94 on Metal4
   strict_antenna_repair: diode strict_diode_498 on net11322 for u_part2/frm_data[27] at 235.21 on Metal4
   strict_antenna_repair: diode strict_diode_499 on cfg_wdata\[65\] for u_part2/cfg_wdata[1] at 232.64 on Metal5
   strict_antenna_repair: diode strict_diode_500 on net11299 for u_part2/frm_data[34] at 230.95 on Metal4
   strict_antenna_repair: diode strict_diode_501 on net11933 for u_part0/test_mode at 215.10 on Metal4
   strict_antenna_repair: diode strict_diode_502 on net11173 for u_part3/frm_data[29] at 211.11 on Metal4
   strict_antenna_repair: diode strict_diode_503 on net11179 for u_part3/frm_data[24] at 203.31 on Metal5
   strict_antenna_repair: diode strict_diode_504 on cfg_addr\[11\] for u_part1/cfg_addr[3] at 203.08 on Metal5
   strict_antenna_repair: diode strict_diode_505 on frm_tdata[5] for hold12217/A at 202.11 on Metal5

The first is 11c's worst gate (244.13) with its input's inside ratio of 50.54 added; the
three gates that the deck marked on 11c's route stage now get a diode. The second and third
counts found 5 gates and 1. The route stage has 554 diodes: 218 of
``flow/block_antennas.tcl``, 278 of the router's repair and 58 of the count (11c: 550,
with 54 of the count).

The routed repair's first session (``flow/eco.tcl``) inserted 126 repair buffers and 48
hold buffers and routed 1,650 touched nets again. The router's check then found 36 nets
and the repair inserted 42 diodes; the stricter count found 10 gates at 180 or more (the
worst ``u_part2/frm_data[58]`` at 208.65 on Metal4), then 1, then 1: the same gate each
time, ``hold12243/A`` on the top's input ``frm_tdata[20]``, at 201.91, 233.07 and 232.27
on Metal3. Each diode stood on the gate's Metal2 track, but 19 to 34 um north of it, the
nearer sites being taken beside the south edge, and each new route joined the gate to its
diodes only through Metal3, over a different Metal2 piece. On the database that the
session wrote, the count on a copy puts that gate at 69.45 (Metal1 3.87, Metal2 65.58;
its Metal3 piece holds four diodes) and no gate at 180 or more (the highest 179.91, 101 at
150 or more). The session's three counts are its limit, so the wires of its last route
are counted only in the next session.

11d was stopped in its routed repair's ``shift`` session, since the release build's top
(Run 12) repeats it with the same inputs and its stage would have been lost at the end of
the session. Its later figures are not in this record.

Not run
-------

- The release build of this work (Run 12) is not finished: its top, its sign-off runs,
  ``make own-faults`` and the release runs are still to come, and the top's views from it
  are to be committed before the top's sign-off run.
- 11c's top has no GDS of the flow's own, stricter deck on its final layout or sign-off
  run in this record; the deck ran on a scratch stream of its route stage only.
- 11d was stopped in its routed repair; it has no GDS, views, stricter deck on its final
  layout or sign-off run. The release build's top (Run 12) repeats it.
- The top's committed views are still release 1.0's, so sign-off's ``rebuilt`` check of
  the top fails on a build of this commit until they are written from 11d or a later top.
  The committed partition views are 11c's, written by ``make views`` with commit 59b404d
  (the abstract with the ``ANTENNAMAXAREACAR`` statements; its timing views and standalone
  SDC equal those of the sign-off run above).
- The count of the gates' ratios leaves out the vias' cumulative ratios (the deck's Ant.d
  rules), which marked nothing in any run so far. For a partition input it adds the
  largest inside ratio of the input's gates at the lowest layer at which the partition
  joins any of them, which overstates it for a gate that joins at a higher layer.
- The stricter count runs at most three times a routed session, so the wires of each
  session's last route are counted only in the next session, and those of the last
  routed repair only by the deck (``make antenna``). A diode that finds no free site near
  its gate may join it only above the gate's lowest metal, as at ``hold12243`` above.
- 10r, release 1.0's rebuild, had not reached its routed stage, so release 1.0's final
  diode count is not in this record; its count before detailed routing is (1,021: 886 of
  its own and 135 of the repair after global routing).
