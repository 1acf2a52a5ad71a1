Wellfleet-OMU integration notes
===============================

Wellfleet-OMU is delivered as one hard macro, ``omu``, of 741.96 x 185.49 um
in ASAP7. It holds eight copies of the hardened tile ``omu_tile`` in one row
between a south band, where the hit ports enter, and a north band, where the
fill, result and call ports leave. The core runs on ``clk`` at 1.0 GHz, and
the settings are reached over APB4 on ``pclk`` at 100 MHz, asynchronous to
``clk``. The chip needs only the top's views. The tile's views are handed
off as well, for flat analysis and because the top's netlist instantiates
the tile.

Revision 1.1 (below) changes the registers and mends three faults, and its
views stand beside the release's. The views described after it are those of
the signed-off layouts of release 1.0, built by one
clean ``make signoff`` and ``make handoff`` at commit 7e7f4af (tile run 6
and top run 6, ``runs/release-1.0.rst``). Every figure below names the run
it comes from; those named tile 5 and top 5 were repeated to the last digit
by runs 6. "Hand-off models" are the Liberty files that ``make handoff``
writes from the top's final layout.

Known faults
------------

Release 1.0's layout has these faults. Their repairs
(``eco/repairs.patch``) are in revision 1.1's and the grade's layouts,
grade tile 9, eco1 top 10 and grade 22, signed off by one clean ``make
signoff-1100`` at 94a4af4, whose views ``make handoff-eco1`` and ``make
handoff-1100`` write (``runs/repairs.rst``, "Clean run of 94a4af4").

* A core reset pulse of two ``clk`` edges or less leaves the unit half
  reset. ``hit_ready`` rises within three edges on some ports and falls
  again, records accepted before the seventh edge are lost, and a result
  presented before the reset can be presented again and withdrawn. A pulse
  across three rising edges behaved as a long one in a probe on revision
  1.1's RTL before the repairs, so a chip with release 1.0 should hold
  ``rst_n`` low for at least three rising edges of ``clk``.
* A finished ray's result can be overtaken without bound by rays of lower
  slots of its tile, while the result lanes keep moving.
* A tile offered records by an odd number of ports takes 1.500 (three
  ports), 1.667 (five) or 1.750 (seven) a cycle instead of two.

Revision 1.1
------------

Revision 1.1 adds one register and changes the identification value. The
chip team sees these changes:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - revision 1.1
   * - ``CALL_COUNT`` (0x034)
     - not listed: an access ends with ``apb_pslverr`` and reads 0
     - RW, reset 0, calls and cancel records accepted at ``call_*``,
       wrapping; any write clears it (``doc/interface.rst``)
   * - ``ID`` (0x030)
     - 0x4F4D0100
     - 0x4F4D0101
   * - scan chain 32
     - 1618 flops
     - 1626 flops (eco1 top 10)

Revision 1.1 with the repairs is signed off as eco1 top 10, its own top
laid out at 1.0 GHz with release 1.0's constraints and port budgets, on the
grade's tile (grade tile 9, laid out at 909 ps), by one clean ``make
signoff-1100`` at 94a4af4 (``runs/repairs.rst``, "Clean run of 94a4af4").
The top's pins, their order and shapes, the outline and the tile places are
those of release 1.0, which the sign-off's frozen check confirms. ``make
handoff-eco1`` writes revision 1.1's top views from that layout and its
sign-off run into ``build/handoff/omu-eco1``, with the same file names as
the release's, and reads them back with the grade's tile views in
``build/handoff/omu_tile_1100``; after eco1 top 10 it passed, exit 0. On the
virus's full-rate window (429.5 to 1429.5 ns) the top draws 90.7 mW with
its eight tiles, each at the grade tile's 7.15 mW, and drops 0.98%
(6.88 mV) on VDD and 1.72% (12.0 mV) on VSS against the 2.1% allotted to
the top; on the hot-spot window 82.6 mW and 1.59% (11.15 mV).

Revision 1.1's first form, before the repairs, was a functional ECO on
release 1.0's final top (ECO run 3, signed off from a clean clone of
b58c4d0, ``runs/omu-eco1.rst``), whose ``omu.lef`` was the release's. What
moved in the top's views, release 1.0 to that form
(``build/handoff/work/omu-eco1/liberty_diff_*.txt`` of that build; each arc
compared at its table's smallest slew and load), is below. The mended
layout's models have not been compared with the release's (``make
liberty-diff-eco1``, which needs release 1.0's sign-off run in the same
build):

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - ``omu.lef``
     - none
   * - ``omu.func.sdc``, ``omu.shift.sdc``
     - the port budgets of ``clk`` are written against another register,
       the one whose arrival lies nearest the tree's mean, which moved by
       0.3 to 0.5 ps; the budgets themselves are unchanged
   * - ``omu_*.lib``: ``clk`` to ``call_valid[0]``, rising
     - SS 673.0 to 692.4 ps, TT 502.3 to 514.8 ps, FF 404.4 to 413.0 ps
       (``call_valid[1]`` a little less), since the call count's gates load
       these nets
   * - ``omu_*.lib``: setup and hold of ``call_ready[0]``
     - setup SS 30.4 to 54.9 ps, TT 3.4 to 19.1 ps, FF -9.6 to 1.4 ps; hold
       SS 270.3 to 249.3 ps, TT 212.9 to 199.5, FF 179.5 to 170.1
       (``call_ready[1]`` a little less)
   * - ``omu_*.lib``: ``pclk`` to ``apb_prdata[7]``, falling
     - SS 442.7 to 456.7 ps, TT 329.0 to 340.4 ps, FF 262.8 to 272.8 ps, from
       the count's tap on address bit 7
   * - ``omu_*.lib``: minimum pulse width of ``clk``, low
     - SS 143.6 to 161.4 ps, TT 99.4 to 110.9 ps, FF 83.9 to 86.1 ps
   * - ``omu_*.lib``: clock tree paths
     - at most +1.4 ps
   * - netlists, SPEF, activity, IR maps
     - those of the ECO layout (208 cells added, 274 nets rerouted)

Every other arc moved less in that form. The sign-off of revision 1.1
passes with the release's port budgets, but a chip that timed its ports
against release 1.0's models with little margin should time them again
with revision 1.1's, whose top is a new layout.

1.1 GHz grade
-------------

The grade is a second implementation of revision 1.1 for a 1.1 GHz core
clock (909 ps), with levels ``omu_tile_1100`` and ``omu_1100``. Its function,
registers and ``ID`` (0x4F4D0101) are revision 1.1's. It keeps release
1.0's outline, bumps, ports, pin shapes and pin order, so it drops into the
same place in the core, and its tiles keep the release's outline and places
in the row. The core port budgets are the same picoseconds as at 1.0 GHz
(hits 400 ps, fill 500 ps, results and calls 450 ps, APB 5 ns), counted from
the block's mean clock arrival.

The chip balances its clock to the block's insertion delay, the mean arrival
at the top's registers, which the port budgets also count from:

.. list-table::
   :header-rows: 1

   * - design
     - SS
     - TT
     - FF
     - run
   * - release 1.0
     - 428.1 ps
     - 320.6 ps
     - 259.8 ps
     - top run 8 (ECO run 3's build)
   * - revision 1.1
     - 435.6 ps
     - 326.6 ps
     - 265.0 ps
     - eco1 top 10
   * - 1.1 GHz grade
     - 437.2 ps
     - 325.9 ps
     - 262.7 ps
     - grade 22

The grade's tile and top with the repairs are signed off by one clean
``make signoff-1100`` at 94a4af4 (grade tile 9 and grade 22,
``runs/repairs.rst``); before the repairs they were signed off at 4c3a921
(grade tile 5 and grade 11, ``runs/grade-signoff.rst``). ``make handoff-1100`` writes and reads back its views as the
release's, into ``build/handoff/omu_tile_1100`` and
``build/handoff/omu_1100``, under the module names ``omu_tile`` and ``omu``:
GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF
per corner, SDC per mode, the virus and hot-spot activity and the IR maps.
On the virus's full-rate window at 1.1 GHz the top draws 95.3 mW with its
eight tiles (grade 22), and drops 1.11% (7.75 mV) on VDD and 1.93%
(13.5 mV) on VSS against the 2.2% that the grade allots to the top; the
tile draws 7.15 mW and drops 0.119% against its 0.2% (grade tile 9). On the
hot-spot window the top draws 86.6 mW, with every tile at 7.40 mW, and
drops 1.73% (12.11 mV); the tile drops 0.118%.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/omu_tile`` and ``build/handoff/omu``, with a
``SHA256SUMS`` file in each. It first checks that the level's sign-off run
passed on the very layout that it hands off, and stops otherwise, because
the parasitics and activity are that run's. It does not run sign-off itself.
The tools that write each view are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - view
     - files (``omu`` shown, ``omu_tile`` alike)
     - made from
   * - layout
     - ``omu.gds``
     - the final DEF merged with the kit's cells and, at the top, the tile's
       GDS in all eight copies
   * - abstract
     - ``omu.lef``
     - the final DEF, with every layer that the block uses as an obstruction
       over the whole outline and the block's own grid as supply pins
   * - timing models
     - ``omu_ss.lib``, ``omu_tt.lib``, ``omu_ff.lib``
     - one corner a session, so that the fast model keeps its own delays,
       the top's from its final DEF with the sign-off extraction and the
       tile's model of that corner, the tile's from the router's extraction
       of the routed tile; the smallest clock-to-output entry is 239.5 ps
       at FF against 420.6 ps at SS at the top, 198.6 against 347.4 ps in
       the tile (runs 6)
   * - netlists
     - ``omu.v``, ``omu.pg.v``
     - the final DEF, ``omu.v`` without supply pins, taps, fill or decap,
       and ``omu.pg.v`` with every cell and its ``VDD`` and ``VSS``, for LVS
   * - parasitics
     - ``omu_ss.spef``, ``omu_tt.spef``, ``omu_ff.spef``
     - the sign-off extraction of each corner
   * - constraints
     - ``omu.func.sdc``, ``omu.shift.sdc``
     - see below
   * - activity
     - ``activity/omu.virus.tcl``, ``activity/omu.hotspot.tcl``
     - the sign-off power runs (see Power)
   * - IR maps
     - ``ir/omu_virus_VDD.png`` and the same for ``VSS`` and ``hotspot``
     - the sign-off IR runs, as in ``doc/``

The SDC files are not the project's constraints, which source a sign-off
helper to count every port budget from the mean clock arrival of the
registers. They are written by ``write_sdc`` from a timing session of the
final layout with all three corners and the sign-off extraction loaded, so
each budget is written against one register's clock pin, the one whose
arrival lies nearest the mean at every corner. That pin is
``u_final_merge.g_side[0].g_lane[1].u_res_queue.entry[1][15]$_DFFE_PP_/CLK``
for ``clk`` and ``u_apb.addr_q[7]$_DFF_P_/CLK`` for ``pclk`` at the top
(top 5), and
``u_misses.g_entry[5].record[28]$_DFF_P_/CLK`` in the tile. Sign-off picks
the pin at each corner alone, so its pins differ slightly. The files keep the
driving cells and loads of the project's constraints.

Each view is read back once by the tool that will consume it, and the target
fails if any read fails. KLayout reads the GDS, checks its top cell, compares
its extent with the LEF's outline and, at the top, counts the eight tile
copies. A fresh OpenROAD session with the ASAP7 platform reads the LEF and the
Liberty of each corner, and the pins of both must agree. Further sessions link
each netlist against the platform (and the tile's handed-off views at the
top), read each corner's SPEF, which must annotate every driver that has a
load, read both SDC files and source both activity files, which must name at
least 95% of the pins and ports. A tile Liberty cut short at 1 MB stops the
target with ``STA-1866`` (unterminated string constant), which is how the
check was shown to fail.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - top outline
     - 741.96 x 185.49 um, origin at the lower left corner
     - top 5
   * - tile outline
     - 61.128 x 120.15 um
     - tile 5
   * - tile placement
     - ``u_tile<i>`` at (92.448 + 70.848 i, 38.34) um, orientation N,
       ``u_tile0`` west
     - top 5
   * - routing layers
     - top M1 to M7 for signals and M8 and M9 for supplies, tile M1 to M6
     - top 5, tile 5
   * - obstructions
     - the top's LEF blocks M1 to M9 over the whole outline, so no chip wire
       crosses the block
     - top 5

The top's pins sit on three edges and nothing is on the east edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports
     - position (um)
   * - south
     - M5, M7
     - ``hit_valid``, ``hit_ready``, ``hit_data``, lane ``i`` below
       ``u_tile<i>`` (table below)
     - x 148.2 to 593.7
   * - south
     - M5
     - ``clk``
     - x 369.036
   * - south
     - M5
     - ``rst_n``
     - x 372.972
   * - north
     - M5, M7
     - ``fill_req_*``, ``fill_rsp_*``, ``res_*``, ``call_*``
     - x 296.1 to 404.5
   * - west
     - M4
     - ``pclk``
     - y 173.292
   * - west
     - M6
     - ``presetn``
     - y 170.256
   * - west
     - M4, M6
     - ``apb_*``
     - y 169.7 to 183.2, except the unread ``apb_penable`` and
       ``apb_pprot`` at y 2.5 to 2.7
   * - west
     - M4
     - ``test_mode``, ``scan_en``
     - y 37.452, y 103.788
   * - west
     - M4, M6
     - ``scan_in``, ``scan_out``
     - y 2.2 to 39.2, y 88.3 to 97.5

.. list-table::
   :header-rows: 1

   * - hit lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - x span (um)
     - 148.2-153.5
     - 219.1-224.4
     - 287.2-295.2
     - 332.7-366.1
     - 375.9-396.2
     - 446.7-454.3
     - 517.6-522.9
     - 588.4-593.7

Inside the top, the tile's lane, credit, reset, clock and test pins lie on
its south edge and its fill, result, call, configuration and status pins on
its north edge, all on M3 and M5. Its clock pin is on M3 at x 31.04 um of
the tile.

Power
-----

Both levels have one supply, ``VDD``, and one ground, ``VSS``. The supply is
0.63 V at SS, 0.70 V at TT and 0.77 V at FF, and drop is stated against
0.70 V.

The grid of the top has M1 and M2 rails and M5 and M6 straps in the bands
and ends, as in the tile, and M7 straps that land on every M6 strap they
cross, the tiles' M6 supply pins included. M8 runs east-west and M9
north-south, each with straps 1.6 um wide, one ``VDD`` and one ``VSS`` in
every 10 um, 5 um apart. The top's LEF gives its whole grid as the supply
pins, and the chip connects to its M9 straps. The tile's supply pins are its
M6 straps, 28 pin shapes a net.

.. list-table::
   :header-rows: 1

   * - bumps
     - figure
   * - pattern
     - ``VDD`` and ``VSS`` alternate on a square 50 um grid centred on the die
   * - count
     - 15 columns by 4 rows, 30 ``VDD`` and 30 ``VSS``
   * - first bump
     - ``VDD`` at (20.98, 17.745) um, and a bump is ``VDD`` where its column
       and row numbers add up to an even number
   * - pad
     - 20 um, landing on the two M9 straps of its own net beneath it

The IR requirement is 3% from bump to cell at 1.25 times the power-virus
power. Static drop is linear in current, so that is 2.4% at the virus power,
which is what sign-off measures. The top takes 2.1%, from the bumps to the
tile pins and band cells, and the tile 0.3%, from its pins to its rails. The
tile's share is small because its grid can be made dense, while the bump
pitch fixes the top's.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - ``VDD`` drop
     - ``VSS`` drop
     - limit
   * - tile run 11, virus, full-rate window
     - 6.44 mW
     - 0.538 mV (0.077%)
     - 0.576 mV (0.082%)
     - 0.3%
   * - tile hot spot, west window
     - 8.15 mW
     - 0.598 mV (0.085%)
     - 0.579 mV (0.083%)
     - 0.3%
   * - top run 11, virus, full-rate window, tiles at their run's power
     - 84.53 mW
     - 7.49 mV (1.07%)
     - 12.0 mV (1.72%)
     - 2.1%
   * - top hot spot, every tile at 8.15 mW, top 5's layout
     - 92.59 mW
     - 6.61 mV (0.94%)
     - 12.10 mV (1.73%)
     - 2.1%

Sign-off holds every bump at the nominal supply as an ideal source. The drop
in the package and in the chip's own grid up to the bumps is therefore
outside these figures and must come from the chip's budget. At the virus
power each rail carries 121 mA (top run 11), 4.0 mA a bump on average, and
151 mA at 1.25 times that power. In the hot-spot window it carries 132 mA,
4.4 mA a bump on average. The block's own drop, top and tile added, is at
most 1.80% at the virus power and 2.25% at 1.25 times it, so 0.75% (5.2 mV)
of the 3% is left over at the block; in the hot-spot window it is 1.81% and
2.27% at 1.25 times, which leaves 0.73% (5.1 mV). The maps are ``doc/omu_VDD.png``,
``doc/omu_VSS.png``,
``doc/omu_hotspot_*.png``, ``doc/omu_tile_*.png`` and
``doc/omu_tile_hotspot_*.png`` (``make ir-maps``).

The activity files are the ones that sign-off's power analysis sourced, in
the same Tcl form, behind comment lines with the run, window, power and drop.
The table gives what ``make handoff`` writes after tile run 11 and top run
11. Revision 1.1's and the grade's (eco1 top 10, grade tile 9, grade 22)
are taken the same way, from their own sign-off runs' full-rate windows.

.. list-table::
   :header-rows: 1

   * - file
     - bench run
     - window (ns)
     - layout
   * - ``omu.virus.tcl``
     - ``test=workload``
     - 429.5 to 1429.5, the full-rate window
     - top run 11
   * - ``omu.hotspot.tcl``
     - ``test=hotspot``
     - 349.5 to 749.5, west window
     - top run 11
   * - ``omu_tile.virus.tcl``
     - ``test=workload``, ``u_tile0``
     - 429.5 to 1429.5, the full-rate window
     - tile run 11
   * - ``omu_tile.hotspot.tcl``
     - ``test=hotspot``, ``u_tile0``
     - 349.5 to 749.5, west window
     - tile run 11

Clock
-----

``clk`` enters on M5 at the centre of the south edge and feeds three roots
side by side. Each root drives one arm of two tile pitches: two run east and
west along the south band, the third runs up the middle channel and a short
jog west to the north band. Behind each arm a second level and the taps
follow, every tap behind the same four cells and the same wire lengths, on
M6 and M7 with a spacing rule: eight column taps under the tiles' clock
pins and four north taps. Each column tap drives its tile's clock pin and
one band root and nothing else. The band registers hang below the band
roots, each of which has a chain of LVT buffers that puts the mean of its
registers at the tile's pin plus the insertion delay of the tile's own tree,
so that the top's registers and the tiles' flops are clocked together.
``pclk`` enters on M4 on the west edge and has a small tree in the west end.

The chip tree should balance the ``clk`` pin to the mean insertion of the
top's registers, because every port budget counts from that mean. The
hand-off models give the insertion from the pin with no driver in front of
it (``make handoff``, top 5):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean, top registers (ps)
     - ``pclk`` mean (ps)
   * - SS
     - 383.5
     - 166.5
   * - TT
     - 292.4
     - 127.5
   * - FF
     - 240.6
     - 105.5

Sign-off drives the pin from a ``BUFx2_ASAP7_75t_L`` and measures 428.1,
320.6 and 259.8 ps for ``clk`` at SS, TT and FF (top 5). Within the top, the
registers' skew is 55.2 ps at SS and the port registers lie at most 11.2 ps
from their mean (top 5). With the same driver, the tile's own insertion is
256.0, 188.6 and 149.6 ps from its pin, with 13.5 ps of skew (tile 5). The
twelve taps lie within 2.5, 3.2 and 3.6 ps of each other at SS, TT and
FF, and the top's registers run 2.5 to 5.1 ps ahead of each tile's flops at
SS (``make check-clock-tree``, top 5).

``pclk`` is asynchronous to ``clk``. Each signal that crosses is either
synchronised by two flops or held stable under a four-phase handshake, and
the crossings are bounded to 1 ns of data delay with no hold check. The chip
must not time ``clk`` against ``pclk`` beyond that bound.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - assertion
     - release
   * - ``rst_n``
     - ``clk``
     - asynchronous, with ``hit_ready``, ``fill_rsp_ready`` and every valid
       output low from the next cycle
     - through ``u_reset_tree.u_sync`` and a balanced register tree, with
       ``hit_ready`` rising at the seventh rising edge of ``clk`` after
       ``rst_n`` rises
   * - ``presetn``
     - ``pclk``
     - asynchronous, with the APB slave back to idle and the settings and
       traffic of the ``clk`` domain untouched
     - through ``u_apb.u_preset_sync``

Both resets are active low and are bounded to 1 ns from the pin with no hold
check. Neither order nor overlap is required, and each may come at any time.
While the core is in reset, and for up to three ``pclk`` cycles after, an APB
access ends at once with ``apb_pslverr``, so software should wait that long
after releasing ``rst_n`` before it writes settings. The L1 must share the
core reset, since outstanding fills are cancelled by it. In shift mode the
tester holds both resets inactive.

Test
----

``test_mode`` and ``scan_en`` are held low in functional operation and both
high in shift. The design is full scan with 38 chains. No chain mixes clocks
or levels, and each shifts at 100 MHz. ASAP7's scan flop has only an
inverted output, so a chain of odd length inverts the shifted stream.
``scan_out`` is its chain ANDed with ``test_mode``, so it is low in
functional operation.

.. list-table::
   :header-rows: 1

   * - ports
     - chain
     - shift clock
     - length
   * - ``scan_in[4t+c]``, ``scan_out[4t+c]``, t = 0 to 7
     - chain ``c`` of ``u_tile<t>``, c = 0, 1, 2, 3
     - ``clk``
     - 1591, 1591, 1591, 1592 (tile 5)
   * - ``scan_in[36:32]``, ``scan_out[36:32]``
     - top chains 32 to 36
     - ``clk``
     - 1618, 1618, 1619, 1618, 1619 (top 5)
   * - ``scan_in[37]``, ``scan_out[37]``
     - top chain 37
     - ``pclk``
     - 87 (top 5)

In revision 1.1 (eco1 top 10) and the grade (grade 22), whose tops are laid
out anew with ``CALL_COUNT`` and the repairs, the chains on ``clk`` hold
1,599 or 1,600 flops (32 chains) or 1,626 (5 chains, chain 32 among
them), and chain 37 holds 87 (``make scan-check-eco1``, ``make
scan-check-1100``).

Four flops are on no chain. They are the two stages of each reset
synchroniser (``u_reset_tree.u_sync.stage1`` and ``stage2`` on ``clk``,
``u_apb.u_preset_sync.stage1`` and ``stage2`` on ``pclk``), which keep
their asynchronous clear because no ASAP7 scan flop has one, and whose first
stage must not end a chain. Every tile flop is on a chain.

Port budgets
------------

Each budget is the share of the period that lies outside the block, counted
from the mean clock arrival of the top's registers. Minimum delays are 0 and
every input is driven by a ``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (1 ns, APB 10 ns)
     - ``shift`` (10 ns)
     - load
   * - ``hit_valid`` and ``hit_data`` in, ``hit_ready`` out
     - ``clk``
     - 400 ps
     - 2 ns
     - 4 fF (6 fF in shift)
   * - ``fill_req_*`` and ``fill_rsp_ready`` out, ``fill_req_ready`` and
       ``fill_rsp_*`` in
     - ``clk``
     - 500 ps
     - 2 ns
     - 8 fF
   * - ``res_valid``, ``res_data``, ``call_valid`` and ``call_data`` out,
       ``res_ready`` and ``call_ready`` in
     - ``clk``
     - 450 ps
     - 2 ns
     - 6 fF
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 2 ns
     - 6 fF
   * - ``test_mode``, ``scan_en``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - ``clk``
     - 300 ps
     - 2 ns
     - 6 fF
   * - ``scan_in[37]``, ``scan_out[37]``
     - ``pclk``
     - 3 ns
     - 2 ns
     - 6 fF
   * - ``rst_n``, ``presetn``
     - none
     - 1 ns from the pin, no hold check
     - 1 ns
     -

In the functional mode ``scan_en`` and ``test_mode`` are held at 0, and the
scan outputs, each gated by ``test_mode``, are held at 0 with them (the
tiles' ``scan_out`` pins by case analysis). Inside the top, every tile port leaves 300 ps of
the period to the top, except the fill return (``fill_valid``,
``fill_last``, ``fill_slot``, ``fill_data``), which gets 450 ps outside the
tile.

Liberty corners
---------------

.. list-table::
   :header-rows: 1

   * - corner
     - voltage
     - temperature
     - cells
     - parasitics
   * - SS
     - 0.63 V
     - 100 C
     - ASAP7 LVT and SLVT, SS
     - ``*_ss.spef``
   * - TT
     - 0.70 V
     - 25 C
     - ASAP7 LVT and SLVT, TT
     - ``*_tt.spef``
   * - FF
     - 0.77 V
     - 0 C
     - ASAP7 LVT and SLVT, FF
     - ``*_ff.spef``

Sign-off times setup at SS with 5% on-chip variation, and hold at every
corner. ASAP7 has one set of extraction rules, so the three SPEF files of a
level hold the same extraction and the corners differ only in their cells.

The models hold ``scan_en`` low, as the functional mode does, and leave
``test_mode`` free, so ``scan_out`` keeps its arcs from ``test_mode`` and
from its clock for the chip's shift mode. ``scan_en`` and ``test_mode`` have
no setup arcs of their own, so shift-mode timing of the test pins should be
done on the netlist. The following views are estimates:

* The top's models leave out the path exceptions given with a ``-to``, which
  are the 1 ns bounds of the crossings between ``clk`` and ``pclk``, so the
  model may be tighter than the layout on those paths.
* The tile's models come from the router's extraction of the routed tile,
  not from sign-off's, which the top's models use.
* The top's hot-spot figures count every tile at the 8.15 mW that one tile
  drew in its window, which overstates the four east tiles.

Open items
----------

* Nothing is pending at either level: both are signed off in release 1.0,
  and the project's own checks (flat timing across the hierarchy, clock
  taps and tree, scan shift, SLVT share, floorplan, four-state reset) pass
  on the handed-off layouts.
* Per-bump currents are not extracted, so only the averages above are known.
