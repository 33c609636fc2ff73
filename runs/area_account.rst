======
area-1
======

area-1 accounts for the standard-cell area of the release run signoff-2, stage by stage from
the synthesized netlist to the filled layout, and finds which part of its growth the flow could
have saved. Cell area rose from 1,038,183 um2 in ``synth.v`` to 1,450,502 um2 in ``final.odb``
(+412,319 um2, +39.7%), and utilization with the SRAMs from 50.0% at the floorplan to 64.4%.
The narrow revision starts at 55.0% on the same cells, so the same growth would route it at
70.8%.

The account was made with::

   make area-account BUILD_DIR=/var/cache/fonyod/rel2/fonyod_mep \
     AREA_REPORT=build/area/area_account.txt THREADS=4

``flow/scripts/area_account.tcl`` reads ``synth.v`` and the nine databases of a build folder in
flow order. A cell that is new at a stage is counted in the class of that stage, found from its
name and master, and a cell whose master changed adds the difference to a scan swap or resized
row of that stage. The script stops with an error when a database is missing or a cell fits no
class, and it was seen to do both on a build folder without ``6_cts.odb`` and on one whose
``7_grt.odb`` held a diode renamed ``spare_cell_1``. The same account on the signoff-3
databases differs by 227 um2, all in its ECO.

Account
=======

Area in um2 at the end of each stage, with each cell in the class of the stage that added it.
The report gives the additions of each stage a row of their own, and this table sums them. Fill
(860,822 um2) and the SRAMs (395,908 um2) are left out.

.. list-table::
   :header-rows: 1

   * - Class
     - synth
     - scan
     - place
     - cts
     - grt
     - final
     - growth
   * - logic
     - 604,943
     - 604,943
     - 604,943
     - 604,943
     - 604,943
     - 604,943
     - 0
   * - flops, as mapped
     - 425,811
     - 425,811
     - 425,811
     - 425,811
     - 425,811
     - 425,811
     - 0
   * - scan swap
     -
     - 126,166
     - 126,166
     - 126,166
     - 126,166
     - 126,166
     - 126,166
   * - ties, clock gates, mapper buffers
     - 7,430
     - 7,365
     - 7,307
     - 7,307
     - 7,307
     - 7,307
     - -123
   * - port buffers
     -
     -
     - 1,947
     - 1,947
     - 1,947
     - 1,947
     - 1,947
   * - repair_design fanout
     -
     -
     - 70,156
     - 70,036
     - 69,205
     - 69,205
     - 69,205
   * - repair_design wire, max_length, max_cap, load_slew
     -
     -
     - 52,030
     - 58,897
     - 67,920
     - 67,920
     - 67,920
   * - repair_timing rebuffer, split, clone
     -
     -
     - 1,611
     - 1,354
     - 1,354
     - 1,354
     - 1,354
   * - resized gates
     -
     -
     - 3,422
     - 3,660
     - 6,779
     - 6,779
     - 6,779
   * - resized repair cells
     -
     -
     - 1,105
     - 1,535
     - 5,171
     - 5,173
     - 5,173
   * - clock tree and pin buffers
     -
     -
     -
     - 95,120
     - 95,120
     - 95,120
     - 95,120
   * - clock delay buffers
     -
     -
     -
     - 2,812
     - 2,812
     - 2,812
     - 2,812
   * - clock dummy loads
     -
     -
     -
     - 12,133
     - 12,133
     - 12,133
     - 12,133
   * - hold buffers
     -
     -
     -
     - 11,266
     - 15,169
     - 15,202
     - 15,202
   * - antenna diodes
     -
     -
     -
     -
     - 8,595
     - 8,633
     - 8,633
   * - cells
     - 1,038,183
     - 1,164,284
     - 1,294,496
     - 1,422,985
     - 1,450,430
     - 1,450,502
     - 412,319
   * - utilization with the SRAMs
     -
     - 54.4%
     - 59.0%
     - 63.4%
     - 64.4%
     - 64.4%
     -

The scan swap is the largest single class (30.6% of the growth) and the only one the floorplan
does not see, because it sizes the core from the synthesized area. The clock tree takes 26.7%,
the buffers of ``repair_design`` 33.3%, hold buffers 3.7% and the diodes 2.1%.

Excess and its causes
=====================

Timing figures below are OpenROAD's on the signoff-3 final database with its corner-scaled
``final_slow.spef`` and ``final_fast.spef`` and the typical SPEF of its views, read at the slow,
typical and fast corners with signoff-2's flow constraints (unchanged up to commit 0659c4f).
That layout is signoff-2's with the 38 cells of its ECO, and reads setup -0.336 ns and fast hold
+0.026 ns there. The changes were tried one at a time on that database, or by rerunning one
stage from signoff-2's database before it in a scratch folder, so the savings do not simply add.

.. list-table::
   :header-rows: 1

   * - Change
     - Saved (um2)
     - Tried as
     - Timing against the unchanged run
   * - Leaf clock buffers ``sg13g2_buf_8`` and no dummy loads
       (``-sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load`` in ``cts.tcl``)
     - 42,996
     - tree stage rerun
     - clk skew 0.442 ns (0.492), pclk skew 0.155 ns (0.071), setup -0.007 ns (-0.001)
   * - As above, and a trunk buffer every 250 um (``cts_buffer_distance``, 100 in signoff-2
       and 250 since commit 0a6246d)
     - 57,319
     - tree stage rerun
     - register insertion 1.94 to 2.44 ns (2.57 to 3.06), clk skew 0.500 ns, pclk skew 0.188 ns,
       setup -0.014 ns
   * - No wire length limit in placement repair (``place.tcl``)
     - 16,840
     - ``repair_design`` rerun on the placement
     - WNS -1.982 ns in both, TNS -417.8 ns (-411.2), before setup repair
   * - No wire length limit in the tree stage's repair (``cts.tcl``)
     - 4,320
     - tree stage rerun
     - setup -0.011 ns (-0.007)
   * - No wire length limit in global route repair (``grt.tcl``)
     - about 10,000
     - not run
     - not measured
   * - Hold margin 0.05 ns at the tree stage (``hold_margin``, 0.1)
     - 5,583
     - tree stage rerun
     - hold 0.067 ns slow, 0.050 ns fast (0.150, 0.099)
   * - Hold buffers that the routed paths do not need
     - 11,063
     - 678 of 934 removed from the final database
     - hold 0.067, 0.032 and 0.018 ns at slow, typical and fast (0.106, 0.066, 0.026)
   * - Resized cells back to their first size where slack allows
     - 7,392
     - 1,856 cells, one at a time, on the final database
     - setup -0.335 ns, TNS -2.20 ns, hold unchanged
   * - One tie cell for up to eight SRAM pins (``hilomap`` in ``synth.tcl``)
     - about 5,600
     - counted only
     - not measured

Taken together, the measured changes are worth about 94,000 um2 and the two estimates about
16,000 more. With 100,000 um2 less, signoff-2 would route at 60.9% and the narrow revision at
67.0%.

Clock tree
----------

The tree stage gives ``clock_tree_synthesis`` no sink buffer, and the tool took
``sg13g2_buf_16`` for every leaf (``CTS-0051 Sink buffer is sg13g2_buf_16``). All 2,095 tree
buffers are ``sg13g2_buf_16``. The 1,355 leaves (61,463 um2) drive 2 to 8 registers each, 631 of
them a full eight. Setting the 1,355 leaves to ``sg13g2_buf_8`` on the final database moved clk
skew from 0.501 to 0.515 ns and setup from -0.336 to -0.346 ns, and the worst typical slew on a
register clock pin fell from 0.188 to 0.152 ns. ``sg13g2_buf_4`` leaves save 41,800 um2 but cost
0.054 ns of setup and raise skew to 0.593 ns. The inner buffers must stay large, because as
``sg13g2_buf_8`` they raised skew to 0.589 ns.

The tree builder also put 757 dummy loads (12,133 um2) on part-filled leaves, and a buffer every
100 um along each trunk, which gives 740 inner buffers and register insertion delays up to
3.06 ns. The 62 delay buffers (2,812 um2) set the 0.5 ns SRAM clock lead and are needed, since
as ``sg13g2_buf_4`` they broke hold by 0.42 ns.

Repair buffers
--------------

Placement repair inserted 12,996 buffers (+7.9% area) against the kit's fanout limit of 8, the
flow's 0.75 ns slew limit and the 400 um wire length limit. With all of them taken out of
signoff-2's placement, ``repair_design`` was run again under each combination:

.. list-table::
   :header-rows: 1

   * - Limits
     - buffers
     - area added (um2)
     - WNS (ns)
     - TNS (ns)
   * - 0.75 ns slew, 400 um wire (the flow)
     - 12,939
     - 121,063
     - -1.982
     - -411.2
   * - 0.75 ns slew, no wire limit
     - 11,755
     - 104,223
     - -1.982
     - -417.8
   * - kit slew (2.5 ns), 400 um wire
     - 11,567
     - 104,136
     - -2.271
     - -603.6
   * - kit slew, no wire limit
     - 9,726
     - 73,326
     - -3.014
     - -821.8

The wire length limit costs 16,840 um2 and buys no slack, and the resizer warns about it at
every stage (``RSZ-0065 max wire length less than 1471u increases wire delays``). The ECO
already repairs without it. At global route 618 of the 623 nets that ``repair_design`` buffered
were long wires, so most of that stage's 10,494 um2 of repair buffers come from the limit too.
The slew limit costs about 17,000 um2 but gains 0.29 ns of WNS before setup repair, which is
what it was set for, so it stays.

Most of the rest is the fanout limit, which counts pins, so a larger buffer cannot replace a
tree of ``sg13g2_buf_1``. The 2,863 nets that carry repair trees need at least 7,273 buffers for
that limit alone (52,800 um2 as ``sg13g2_buf_1``) and have 13,811. The largest are ``scan_en``
(8,704 loads, 1,664 buffers) and ``clk_rst_n`` (7,979 loads, 1,535 buffers), 25,900 um2
together. Few buffers drive a single load next to their driver. Only 73 of the 2,363
single-load repair buffers span less than 100 um from driver to load (1,192 um2). The 1,138
single-load buffers driven by another one are repeaters along long wires, placed by the slew
and length limits.

Hold buffers
------------

Of the 934 hold buffers (15,243 um2 on the signoff-3 final), 749 end at a scan input and 718 of
those sit between flops under different clock gates, because the chains are cut in vertical
slices across every gated tree and each hop then crosses up to 0.5 ns of skew. The other 185 end
at register data inputs (134) and SRAM inputs (51). Hold was repaired at the tree stage and at
global route with a 0.1 ns margin on estimated wires. On the extracted wires, 679 buffers
(11,079 um2) each leave 0.05 ns of hold at every corner when taken out alone, counting the delay
of a chosen buffer that drives it directly. ``remove_buffers`` took out 678 of them (11,063
um2), and every corner then held 0.018 ns or more. Removing a buffer joins two nets, whose
extracted parasitics are then lost, so these figures are estimates. Two chosen buffers in series
through logic share one path's slack. After the sizing trial below, the two on the path from
``u_ingest.window4_last`` to ``gate_valid`` both went and left -0.032 ns. Repairing hold with
the ECO's 0.05 ns margin halves the tree stage's hold buffers (348 instead of 690), and
stitching each chain within one gated tree (``stitch.tcl``) would remove most of the need on the
scan inputs.

Sizing, ties and diodes
-----------------------

Repair upsized 2,618 cells that still exist (12,011 um2). On the extracted wires 1,856 of them
can return to their first size, taken in order of slack and each kept only if TNS did not
worsen, hold did not fall and its own output kept 0.05 ns of setup slack. That saves
7,392 um2 with no loss of slack, 3,622 um2 of it from the 874 cells that global route repair
had upsized on estimated wires. The resizer's own recovery (``repair_timing -recover_power``)
after setup repair in the ECO would do the same. In a session that had read SPEF without a
global route it stopped with signal 11 in ``GlobalRouter::addDirtyNet``, so it was not tried.

Synthesis maps one tie cell to every constant bit. 892 of the 977 ties each drive one SRAM pin
(``A_BM`` and ``A_DLY`` high, the ``A_BIST_*`` inputs and 12 address bits low) about 30 um away,
and each of those pins also has a diode (4,855 um2 of the 8,056 um2 of SRAM diodes). One tie for
every eight adjacent pins at the 11 um pin pitch would need about 120 ties instead of 892.

Not checked
===========

No full flow was run with any of these changes, so their effect after routing, on the ECO and
on sign-off is not known. The tree stage reruns stop after that stage, and the ``repair_design``
reruns stop before setup repair. The removed hold buffers and resized cells were judged on
signoff-3's extraction, not on a new one, and chains stitched within each gated tree were not
tried. The global route saving and the shared ties are estimates from counts and were not
built. Whether the diodes on tied SRAM pins can go was not checked, because the SRAM abstract
gives no gate area. The scan swap was not questioned, but it alone moves the narrow revision
from 55.0% to 59.9% before placement.
