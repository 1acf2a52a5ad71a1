Scan chains
===========

Every flip-flop of the design is a scan flop on one of 38 chains, except the
two stages of each reset synchroniser. The chains are stitched by placement
order after global placement, so each runs north along the west half of its
strip and back south along the east half. Every chain shifts on one clock and
lies within one level.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - ports
   * - 4 in each tile, 32 in all
     - ``omu_tile``
     - ``clk``
     - ``scan_in[4t+c]`` and ``scan_out[4t+c]`` reach chain ``c`` of ``u_tile<t>``
   * - 5
     - ``omu``
     - ``clk``
     - ``scan_in[36:32]``, ``scan_out[36:32]``
   * - 1
     - ``omu``
     - ``pclk``
     - ``scan_in[37]``, ``scan_out[37]``

ASAP7's scan flop has only an inverted output, so a chain of odd length
inverts the shifted stream.

Revision 1.1 adds 34 flops (``u_config.calls_q`` and ``u_config.call_count_q``)
as an ECO. They join the top's chain 32 (``scan_in[32]``) between
``u_config.rdata_q[26]`` and ``u_config.threshold_q[3]``, in nearest-neighbour
order from the first, so that chain grows from 1,618 to 1,652 flops and keeps
its even length. The other 37 chains are those of release 1.0. The ECO writes
its chain file as ``build/omu-eco1/scan_chains.txt``, and ``make
scan-check-eco1`` shifts every chain of the ECO layout. Each chain output is gated by ``test_mode`` and
leaves through a port buffer.

Flops left out
--------------

The reset synchronisers keep their asynchronous clear, which no ASAP7 scan flop
has, and their first stage must not end a chain. These four flops are on no
chain:

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - synchroniser
   * - ``u_reset_tree.u_sync.stage1``
     - ``clk``
     - core reset ``rst_n``
   * - ``u_reset_tree.u_sync.stage2``
     - ``clk``
     - core reset ``rst_n``
   * - ``u_apb.u_preset_sync.stage1``
     - ``pclk``
     - APB reset ``presetn``
   * - ``u_apb.u_preset_sync.stage2``
     - ``pclk``
     - APB reset ``presetn``

The tile has no reset synchroniser, so every tile flop is on a chain.

Shift check
-----------

``make scan-check`` writes the routed netlist of each level, the top's with the
routed tiles inside, and shifts a random stream through every chain in shift
mode (``test_mode`` and ``scan_en`` high, resets released) in Verilator, with
cell models made from the kit's Liberty. Each chain's output must equal its
input delayed by the chain's length, inverted for an odd length. A chain with
one scan input tied low fails it.
