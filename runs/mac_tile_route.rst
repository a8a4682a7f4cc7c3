mac_tile: clock tree, routing and first sign-off
================================================

The tile was taken from detailed placement to a routed GDS at 943 ps on 8
threads, in three routed runs. The clock tree was rebuilt once, the scan ports
got buffers after the first sign-off run, and the hold margin was raised after
the second. All three routed without overflow and without router violations.

Clock tree
----------

In the first tree the ungated input registers were clocked well after the
gated P registers they feed, and the worst setup path paid for it::

  Startpoint: act_q[14]$_DFF_P_
  Endpoint: g_row[1].g_col[0].u_unit/p_reg[20]$_DFF_P_
          272.9  272.9   clock network delay (propagated)
          215.8 1158.8   clock network delay (propagated)
                   0.3   slack (MET)

The tree builder treats the 36 clock gates as macro sinks. They sit on a short
tree of their own, and the 296 ungated registers hang from a second root
buffer (``clkbuf_regs_0_core_clk``). The builder then pads the shorter
branches with delay buffers until the average arrivals of the gated subtrees
and the register tree agree. With the BUFx24 cells it picks by itself, this
gave eight buffer stages to an ungated register and 270 ps of insertion at SS.
The two trees share only the root buffer, so most of that latency is exposed
to the 5% derate. The drain clock gates also sat 32 to 46 um below the middle
of their 92 um tall columns, next to their enable logic, and their subtrees
needed an extra level.

We made three changes and rebuilt the tree from ``3_place.odb``:

- ``flow/tile/pre_cts.tcl`` sets the clock wire estimate to M5. Clock nets
  route on M4 and M5, at about 20 ohm/um against the platform's 51.
- The same hook moves every clock gate to the centre of the registers it
  clocks before the tree is built. Within each gated subtree the arrivals now
  lie within 3.5 ps of each other.
- ``CTS_BUF_LIST`` is BUFx12 alone, so the delay steps of the balancer are
  alike.

We also tried ``-no_insertion_delay``, which puts the gates on the register
tree. The gated registers then came 75 to 125 ps after the ungated ones, and
hold repair stopped at -34 ps on scan links into the drain registers
(RSZ-0064). A buffer list of BUFx4, BUFx8 and BUFx12 gave a longer tree
(267 ps). Neither was kept.

.. list-table:: Clock arrival at SS after the tree, each with the wire estimate it was built with (ps)
   :header-rows: 1

   * - sinks
     - first tree
     - rebuilt tree
   * - act_q, weight_q (ungated)
     - 267 to 275
     - 235 to 240
   * - checker and other ungated registers
     - 267 to 294
     - 232 to 246
   * - p_reg
     - 252 to 276
     - 230 to 260
   * - acc_reg
     - 250 to 279
     - 230 to 249
   * - drain registers
     - 260 to 270
     - 233 to 241
   * - launch and capture on the worst act_q to p_reg path
     - 272.9 and 215.8
     - 239.9 and 203.0
   * - setup endpoints failing before repair
     - 39 (worst -93.6)
     - 2

The spread left in the P registers comes from the balancer's steps. It adds
whole BUFx12 stages (about 15 ps) above each clock gate, so the product gates
end up in groups at 230, 235, 245, 250 and 260 ps.

The flow SDC (``constraints/mac_tile.sdc``) now gives ``scan_en`` no outside
delay. It is static in functional mode and has 3.0 ns inside the tile in shift
mode, while the old 566 ps budget made repair upsize its tree against the
early clock gate pins. The sign-off modes are unchanged.

Routing
-------

Each run was judged at global route before detailed routing started. Usage
stayed under 39% on every layer, with no overflow, and repair at global route
left positive slack. Detailed routing reached zero violations in 5 to 8
passes.

Sign-off of the first run failed one item that belongs to the flow::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The RTL ties ``scan_out`` low, the placer removes the synthesis buffer behind
the tie, and ``buffer_ports`` skips both the tied outputs and the unloaded
``scan_in`` inputs. The chain stitch then joined the last flop straight to the
port. ``flow/common/scan_stitch.tcl`` now places a ``SCAN_BUFFER_CELL``
(BUFx2) at each end of a chain that has none. The second run passed
``electrical`` but ended with 6.7 ps of hold at FF, which leaves almost
nothing once flat timing takes its 4 to 6 ps. Extraction after detailed
routing had taken about 3 ps off the global-route figure, so
``HOLD_SLACK_MARGIN`` went from 10 to 15 ps for the third run, from the tree
on. That cost 335 more hold buffers (24 um2), and setup did not suffer.

.. list-table:: Routed runs (sign-off figures unless marked)
   :header-rows: 1

   * - figure
     - run 1
     - run 2: scan port buffers
     - run 3: hold margin 15 ps
   * - hold buffers from the tree step
     - 755
     - 749
     - 1,084
   * - global route overflow, worst usage
     - 0, 38.6% (M2)
     - 0, 38.2% (M2)
     - 0, 38.4% (M2)
   * - setup slack at global route (flow)
     - +0.2 ps
     - +0.7 ps
     - +0.5 ps
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup WNS at SS, TNS
     - +8.3 ps, 0
     - +11.0 ps, 0
     - +15.3 ps, 0
   * - hold WNS at FF
     - +7.8 ps
     - +6.7 ps
     - +13.1 ps
   * - placed cells, cell area
     - 23,233, 2,981 um2
     - 23,238, 2,981 um2
     - 23,563, 3,005 um2
   * - static IR drop (limit 0.8%)
     - 0.34%
     - 0.38%
     - 0.38%
   * - port_buffers
     - fail
     - pass
     - pass

The third run is the hand-off. Its worst setup path runs from ``weight_q[22]``
into ``g_row[3].g_col[2].u_unit/p_reg[20]`` through the multiplier, and its
worst hold at FF is the input path ``act_in[1]`` to ``act_q[1]``. Clock
latency is 209 ps at SS and 124 ps at FF, skew 27 ps, clock slew 16.5 ps,
port skew 7.4 ps. Power on the workload is 11.3 mW at TT. The sliced registers
stay on their slots (1,420 of 1,424 within one row, 99.7%), SLVT is 0.28% of
the cells, and both scan chains flush.

On 8 threads the tree step took 1 min, global route 2 min, detailed route
9 min 20 s, fill, final report and GDS 1 min 15 s, and the sign-off run 6 min.

Views
-----

LEF and Liberty were written first from ``4_cts.odb`` and then from
``6_final.odb`` with its SPEF, one corner to a session, from
``constraints/mac_tile_views.sdc``. From the CTS database to the routed one,
the clock-to-output of ``psum_out[0]`` rose from 292 to 296 ps at SS and from
163 to 170 ps at FF, and the hold requirement at ``act_in[0]`` rose from 75 to
90 ps at SS and from 49 to 62 ps at FF.

Open and unchecked
------------------

- Sign-off ends in SIGNOFF FAIL on items outside the tile flow. The bench's
  ``test=protocol`` fails at cycle 2323 (rule 5 case), which also stops
  ``coverage`` and ``mutants``. Every ``gatesim`` run fails, on the synthesized
  and on the routed netlist alike, either on that test or on the sequencer's check
  of ``psum_valid`` against its own pipeline at 2 ns from a random start,
  before the synchronized reset has reached the sequencer. ``record`` has no row in ``runs/signoff.csv``.
- Flat timing with the top was not run, so the 4 to 6 ps flat hold penalty is
  assumed, not measured on this layout.
- Placement was rerun from global placement for the scan buffers, but it
  reads the SDC that synthesis copied, so the new ``scan_en`` budget reached
  these runs only from the tree step on. A clean build with it was run
  through global placement (``make ci-tile``, which passed).
