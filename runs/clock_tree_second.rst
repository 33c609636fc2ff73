===============
cts-15 to cts-21
===============

cts-15 to cts-21 are scratch runs of the clock-tree stage alone, at 3 or 4 threads, on the
placement of release run signoff-8 (the database that signoff-8's flow placed), to replace the
generic tree of release 1.0. That tree had 0.677 ns of clk register skew, 2.0 to 2.9 ns of
insertion delay and 27.2 mW of tree buffers at the typical corner (sign-off's power list, summed
by ``flow/scripts/power_classes.py``). Each run builds the trees with the flow's own builder
(``flow/scripts/clock_tree.tcl``), balances them, hangs the SRAMs and repairs as the stage does.
Figures are at the slow corner on placement estimates.

How the structure was found
===========================

Before cts-15, single builds without balancing or repair settled the structure. A subtree of
five buffer levels below each gate, on the platform's clock wire resistance (2.5 ohm/um), put
the filter's registers at 2.10 to 2.48 ns, 0.38 ns apart. The delay sat in the upper levels,
whose nets run 300 to 500 um to their children::

   clock_tree_u_filter_3/X      0.390 ns   5 loads, 0.365 pF
   clock_tree_u_filter_3_1/X    0.471 ns   5 loads, 0.118 pF  (the far child's wire)
   clock_tree_u_filter_0_4/X    0.225 ns   5 loads, 0.094 pF  (a near child's)

Tree nets were then estimated and routed on Metal4 and Metal5 (0.63 and 0.68 ohm/um), which cut
the spread inside each domain to 0.12 to 0.18 ns. Three levels below the root instead of four
needed three split levels above the filter's tops and ended later (2.43 ns); splitting the hub
into levels by the same rule put the gates at 0.85 ns against 0.52 to 0.73 ns with one level of
hub buffers side by side. The flow keeps four levels for clk, three for pclk, and one hub level.

The runs
========

.. list-table::
   :header-rows: 1

   * - Run
     - Balance
     - SRAM clocks
     - clk registers (ns)
     - Tree cells
   * - cts-15
     - pads at the domain entries by the middles of their spans
     - after the balance, on any ungated net
     - 1.760 to 2.054 before repair, 1.760 to 2.311 after
     - 1,508
   * - cts-16
     - as cts-15, then leaf resizing toward the mean arrival
     - trunk, hub and line nets only
     - spread 0.276, 0.256, 0.296 ns over the rounds
     - 1,530, 447 of them ``sg13g2_buf_16``
   * - cts-17
     - whole pads from the latest register, at the entries and three, two and one levels up
     - as cts-16, ``sg13g2_buf_4`` stages at 0.10 ns each
     - 1.933 to 2.110
     - 2,115
   * - cts-18
     - as cts-17
     - hung before the balance, 0.145 ns a stage
     - 1.939 to 2.114
     - 2,064
   * - cts-19
     - as cts-17, with overshooting pads taken back
     - each branch timed and moved by a stage into its window
     - 1.836 to 2.061 after repair
     - 2,031
   * - cts-20
     - as cts-19, with a second pass over the leaves
     - as cts-19
     - 1.924 to 2.080
     - 2,407
   * - cts-21
     - as cts-20, legalized after every pass
     - as cts-19, one cell for all stages of a branch
     - 1.865 to 2.041
     - 2,152

cts-15 hung three SRAM branches on the pad chain in front of the ungated domain. The pads there
are ``sg13g2_buf_2`` cells, and the branches loaded them so that the ungated registers ended at
2.31 ns, 0.25 ns after the rest::

   clock_tree_pad_1913988/X   fanout 2   0.156 ns
   clock_tree_pad_1713986/X   fanout 3   0.194 ns
   signal_threshold[3]/CLK    2.311 ns

The SRAMs since take only trunk, hub and line nets. cts-16 resized each leaf one step toward
the mean register arrival. A larger leaf loads its parent more, so that its siblings move later,
and the spread did not shrink; the review of the plan showed the same (K1), and the step is not
in the flow. In cts-17 each pass of whole pads raised the latest register by about 0.04 ns,
because a pad in front of an ``sg13g2_buf_8`` or ``sg13g2_buf_16`` node delays it by 0.12 to
0.13 ns against the 0.105 ns assumed; cts-19 takes such pads back. Its SRAM branches of
``sg13g2_buf_4`` stages landed 0.1 to 0.45 ns late, because their stages take 0.145 to 0.16 ns
over long branches. cts-19 times each branch after it is built; where the cell of a branch
changed with its stage count, work0 swung between 1.08 and 1.47 ns, so cts-21 keeps one cell
for all stages of a branch. In cts-19 the last leaf pass left the clock 0.225 ns wide, because
the pads lighten their parents' nets and the siblings without a pad then arrive earlier; the
second leaf pass of cts-20 and the legalization after every pass of cts-21 take that up.

cts-21 leaves the SRAM clocks 0.54 to 0.69 ns ahead of the earliest register::

   u_fft.work1.u_macro/A_CLK       at 1.179 ns, 0.686 ns ahead of the earliest register
   u_spectrum.spec1.u_macro/A_CLK  at 1.326 ns, 0.539 ns ahead of the earliest register

The width that is left, 0.176 ns, is the pad step (about 0.105 ns) and the spread inside the
leaves (up to 0.05 ns), since the leaves are padded by their latest register.

Tree power
==========

The flow's estimate (``flow/scripts/tree_power.tcl``) sums the tree cells' power at the typical
corner, each at the toggle rate of its domain's gate from signoff-8's gate-level activity. On
signoff-8's own tree it gives 29.2 mW at the tree stage and 30.1 mW at global route, against
29.4 mW for the tree buffers and dummy loads in sign-off's power list of the final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Estimate (mW)
     - clk top, ungated and SRAM branches
     - filter
     - moment
     - FFT
   * - signoff-8's tree at cts
     - 29.2
     -
     -
     -
     -
   * - cts-15
     - 11.7
     - 2.98
     - 4.19
     - 2.68
     - 1.44
   * - cts-19
     - 12.2
     - 2.88
     - 4.51
     - 2.90
     - 1.52

Not checked
===========

Only cts-21 was routed, as a scratch run through global and detailed routing and one ECO round
without the ECO's timing repairs being judged. On its extracted layout the clk registers spread
0.387 ns (1.946 to 2.333 ns) where the estimate gave 0.177 ns, and 14 clock pins were over 150 ps
at the slow corner (worst 0.262 ns at an SRAM branch buffer, 0.166 ns at the hub inputs). One
ECO round that padded the early nodes again brought the spread to 0.200 ns. This led to the
trunk repeater, the gate buffer and the ECO's clock balance that the release run carries
(runs/signoff_ninth.rst). The other figures rest on placement estimates, at the slow corner only
for the arrivals.
