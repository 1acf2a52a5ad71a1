Tile run 1: first whole sign-off
================================

The first routed tile went through the whole sign-off. The layout itself was
clean: no router or DRC marker, LVS traced, IR drop 0.08% against the tile's
0.3%, and setup met at every corner. Four things failed on the layout side.

::

    FAIL  structure    fail unread_input: 6 unread inputs not listed under [[allow]]:
                       in_data[188], in_data[189], in_data[190], in_data[92], in_data[93] and 1 more
    FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between:
                       scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  slack        fail hold/func/FF: -0.004005 ns, ...data[37]$_DFF_P_/QN to ...nearly_full$_SDFF_PP0_/SI;
                       19 of 12804 endpoints miss
                       fail hold/shift/SS: -0.031755 ns, scan_in[0] to u_fifo.g_entry[7].data[53]$_DFF_P_/SI;
                       4 of 12808 endpoints miss

Diagnosis and fixes:

- The unread bits are the tile field of each lane's record (bits 94 to 92),
  which only the crossbar reads. They are listed under ``[[allow]]`` in
  ``signoff/omu_tile.toml`` with that reason.
- The scan outputs were driven straight by the ``test_mode`` AND gate. The
  stitching now puts a port buffer after it (``add_port_buffer`` in
  ``flow/lib/scan.tcl``), and the top does the same for the 32 tile chains.
- The flow repaired hold at SS alone, and the shortest scan paths (QN to the
  next SI) miss at FF. The clock tree and routing stages now load SS and FF
  together (``read_platform 0 {SS FF}``), so hold repair sees FF.
- The scan inputs had a full false path in the functional constraints, so the
  flow never padded them, and shift mode then missed hold against the clock
  tree. The constraints now keep their hold check.

Coverage (branches 89.2%), mutants and the exceptions item (the functional
constraints changed during the run) are outside the layout and were left to
their owners.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
   * - setup WNS, func SS / TT / FF
     - +76.4 / +242.8 / +330.3 ps
   * - hold WNS, func SS / TT / FF
     - +14.3 / +1.8 / -4.0 ps
   * - hold WNS, shift SS / TT / FF
     - -31.8 / -27.9 / -23.0 ps
   * - TNS
     - 0
   * - router violations, DRC rules broken
     - 0, 0 (27,071 markers of rules that stock blocks break)
   * - IR drop VDD / VSS
     - 0.571 mV / 0.542 mV (0.082%)
   * - power (``u_tile0`` in the workload run)
     - 4.62 mW
   * - cell area, utilisation
     - 4,375 um2, 63.4%
