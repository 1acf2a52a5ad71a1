Top run 1: first whole sign-off of the top
==========================================

The top was placed on the routed tile's views (LEF and one Liberty view per
corner, each written in a session of its own), with the placed clock trunk and
the ECO stage that balances it on extracted wires. Timing met at every corner,
with 12 ps of setup to spare at SS, and LVS, grid, placement and power passed.

Clock trunk
-----------

The tree stage places a root at the south centre, two, four and eight buffers
along the south band to one tap per tile column, and a branch up the middle
channel to a tap at the north centre. Below the taps the tree builder
balances the band registers against the tiles' ``clk`` pins plus the insertion
delay of the tile's Liberty (222 to 268 ps at SS). Tap arrivals at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - spread of the nine taps
   * - tree stage, placement estimate
     - 6.5 ps
   * - routed, extracted
     - 32.4 ps (north tap 200 ps, columns 214 to 233 ps)
   * - ECO, trunk cells resized and their nets routed again
     - 6.3 ps
   * - ECO database, OpenROAD's extraction (``make check-clock-taps``)
     - 12.2 ps (north tap 224.6 ps, columns 231.0 to 236.8 ps), FAIL

The two extractions disagree by up to 8 ps on the north branch, and the ECO
balances by the router's own, so the plan's 10 ps is met by one and missed by
the other. The check of the project uses OpenROAD's, as sign-off does, and
stays pending.

An earlier version of the ECO also ran the router's timing repair on the
extracted wires. It added 1,936 repeaters and left 81 routing violations after
nine rounds, so it was stopped, and the ECO now repairs hold alone (755 hold
buffers, hold +6 ps by the flow's estimate).

Findings
--------

::

    FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1], apb_penable, apb_pprot[0], apb_pprot[1] and 1 more
    FAIL  crossings    fail unlisted/func: 1924 crossings with no [[crossing]] entry: u_apb.request_q (pclk) to
                       u_config.u_request_sync.stage1 (clk), ...
    FAIL  electrical   fail slew/func/SS: 5 pins over; worst remap11973/B1 0.4263 ns (at most 0.32)
    FAIL  rtl          fail registers: 1912 of 8167 registers' next states differ from the RTL:
                       g_column[0].u_lane_select.credit_q[0], ...
    PASS  slack        42 of 42 items passed
    PASS  power        note: the power of omu_tile is only what Liberty and power.macro_mw state

- The address bits below the word and ``pprot`` are now listed as unread.
  ``apb_penable`` is unread in the RTL and stays pending for its owner.
- The crossings are the APB request and acknowledge handshake, which has no
  ``[[crossing]]`` entries yet. Pending.
- The slew misses are a BUFx2 from timing repair driving 146 um of the north
  band. The ECO now ends with ``repair_design`` on extracted wires.
- The crossbar RTL (lane select, port slice, allocator) changed after this
  layout was synthesised, so the rtl check compares against newer RTL. The top
  was rebuilt from it in a second build folder, but not signed off in time.
- The tile's own sign-off folder was being rewritten by a second tile run
  while this run read it, so the tiles counted no power here. The top's IR
  drop below is the top cells' alone and is an estimate. With each tile's
  4.73 mW added, the drop must be measured again.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
   * - setup WNS, func SS / TT / FF
     - +12.3 / +172.4 / +229.9 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +23.0 / +13.2 / +5.5 ps
   * - TNS
     - 0
   * - IR drop VDD / VSS (top cells only)
     - 5.19 mV, 0.74% / 6.60 mV, 0.94% (limit 2.1%)
   * - power of the top's cells in the workload run
     - 23.6 mW, without the tiles

Structure and crossings again
-----------------------------

After the run, ``apb_penable`` was listed as an unread input with its reason
and the APB handshake got its ``[[crossing]]`` entries: the request and
acknowledge as synchronisers, the core-in-reset flag, and the request payload
and the answer as qualified data. A run of only those two checks on the same
layout (``--only structure,crossings``) then passed::

    PASS  structure    7 of 7 items passed, 111 s
    FAIL  crossings    9 of 10 items passed, 184 s
            fail pending/unlisted/func: nothing fails under the pending row omu:crossings:unlisted/func: remove the row

The only failure was the pending row itself, which was then removed.
