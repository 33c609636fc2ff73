==========================
place-8 and grt-1 to grt-6
==========================

These runs took the flow after release run signoff-4 from placement through global routing, to
find why setup lost 0.4 to 0.7 ns between the clock tree and the routed layout, and to fix it
at its cause before the next release run. All use the RTL of ea141bd at 7.5 ns, the slow corner
(1.08 V, 125 C) with 5% OCV and 0.225 ns setup uncertainty, and the flow's own reports.

Where the slack went
====================

Three measurements on layouts already built:

- On signoff-4's routed layout before its ECO rounds, the flow's timing with parasitics
  estimated from placement gave +0.075 ns, and with the extracted wires -0.708 ns. Over a sample
  of every 20th net (4,521 nets) of signoff-4's final layout, extracted wire capacitance at slow
  was 1.107 times the placement estimate in sum (median 1.051), so the estimate is close for
  most nets. The worst extracted path, however, ran through three nets over 0.1 pF at about
  twice their estimate (``load_slew8298`` 0.165 to 0.292 pF, ``wire4956`` 0.120 to 0.222 pF,
  ``fanout2921`` 0.117 to 0.244 pF): long nets that the router takes round the SRAMs.
- After the clock tree, every repair in the flow sized gates only. Repair at global routing,
  which sees the detours, could not buffer them.
- place-7's worst path at global routing (-0.695 ns) started at the landing flop
  ``land_offered``, which drove 567 um to its first load (0.10 pF estimated, 0.20 pF on the
  global routes). The landing flops were placed globally elsewhere and moved into the west fence
  after buffering and wire repair, so their loads stayed where the placer had put them.

In place-7's clock tree, registers hung on branching nets of the tree at up to 508 um from
their driver; signoff-4 failed its clocks check on such a register (183 ps at typical at
``u_moment.imag_start[22]``, 467 um from its driver).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Change
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS slow / fast (ns)
   * - place-8
     - flow of 436cf13 from synthesis
     - landing cells held in the fence while placing globally; a leaf buffer for each register
       on a branching clock net more than 50 um from its driver (143 registers)
     - +0.028 placed (place-7: -0.105), -0.041 after the tree (place-7: -0.047)
     - 0.000 placed, -0.097 after the tree
     - +0.120 / +0.100 after the tree
   * - grt-1
     - place-7's clock tree
     - setup repair on the global routes with buffering
     - -0.114 after repair, -0.818 after the second route (-1.067 before repair)
     - -11.45
     - +0.169 / +0.060
   * - grt-2
     - place-8's clock tree
     - as grt-1 (the grt stage of place-8)
     - -0.125 after repair, -0.476 after the second route (-0.837 before repair)
     - -11.09
     - +0.228 / +0.040
   * - grt-3
     - place-8's clock tree
     - repair with the move sequence unbuffer, sizeup, swap, split, clone (no rebuffering)
     - -0.460 after repair, -0.481 after the second route
     - -18.41
     - +0.232 / +0.042
   * - grt-4
     - place-8's clock tree
     - as grt-2, then ``remove_buffers`` on the chained buffers
     - crashed in ``remove_buffers`` (signal 11)
     - none
     - none
   * - grt-5
     - place-8's clock tree
     - as grt-2, then the chained buffers taken out by database edits (205 buffers)
     - -0.125 after repair, -0.214 after the second route
     - -7.65
     - +0.230 / +0.023
   * - grt-6
     - place-8's clock tree
     - as grt-5 with a setup margin of 0.2 ns (466 chained buffers taken out, +1.0% area)
     - -0.386 after repair, -0.391 after the second route
     - -3.53
     - +0.250 / +0.078

Findings
========

- Holding the landing cells in the fence removed the landing path from the worst paths at every
  later stage: place-8 has no landing flop among the ten worst paths at global routing. In
  grt-1, on place-7's placement, the same path stayed worst at -0.818 ns, since repair did not
  touch the fenced flop.
- Repair with buffering closes most of the gap on the first global routes, but it strings
  chains of single-load ``buf_1`` cells on some paths (grt-2: 920 rebuffer cells, 658 with a
  single load, 205 in chains, up to 30 on one path). After the second route those chains
  made the worst paths. Taking them out by database edits (grt-5) gave -0.214 ns.
- A setup margin of 0.2 ns (grt-6) made repair string more chains; once they were taken out,
  WNS was worse than grt-5's, though TNS was lower. The flow keeps grt-5's settings.
- grt-5's worst paths are logic depth in the filter lane's logarithm (35 cells from
  ``fine_shifted[0][22]`` to ``level[5]``), the lag accumulator and the CORDIC turn flag, all
  within 0.22 ns. The global routes have no overflow (Metal2 61.7%, Metal3 56.5%).
- place-8's tree has more insertion delay than place-7's (clk 2.41 to 3.04 ns against 2.17 to
  2.76, skew 0.639 against 0.582 ns; pclk skew 0.282 against 0.104 ns). The cause was not
  found in this series.

Release run signoff-5 carries the flow of grt-5 (commit 30f1e0f).
