Grade gap: release 1.0's layouts at 909 ps
==========================================

Before any layout of the 1.1 GHz grade, we timed release 1.0's routed tile
and top, and revision 1.1's ECO layout, with the grade's constraints
(``constraints/omu_tile_1100.*.sdc``, ``constraints/omu_1100.*.sdc``). The
netlists and parasitics are those of the release build's sign-off runs (tile
run 8, top run 8 and ECO run 3). The tile was timed alone, and the tops flat
across the hierarchy with the routed tile linked into every copy, as the flat
check does. ``scripts/gap_timing.tcl`` lists every failing endpoint, and
``scripts/gap_classes.py`` sorts them into path classes by unit.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - mode, corner
     - setup WNS (ps)
     - failing ends
     - hold WNS (ps)
   * - release tile
     - func SS
     - -26.6
     - 26
     - +27.6
   * - release tile
     - func FF, shift SS
     - +234.0, +7362.4
     - 0
     - +9.5, +32.9
   * - release top, flat
     - func SS
     - -49.0
     - 194
     - +18.8
   * - release top, flat
     - func FF, shift SS
     - +153.9, +720.4
     - 0
     - +7.2, +29.8
   * - revision 1.1, flat
     - func SS
     - -54.1
     - 200
     - +17.6
   * - revision 1.1, flat
     - func FF, shift SS
     - +154.0, +713.6
     - 0
     - +6.0, +18.4

Hold and the shift mode do not move with the period, so only setup in the
functional mode at SS fails. Release 1.0's top failed by 49 ps at 909 ps
after passing by 42.7 ps at 1.0 GHz, which is the whole 91 ps less the part
of its worst path that lies outside the block.

Classes of the release top (flat, func SS)::

    class                    check  ends  worst ps  worst path
    port slices              max      20     -49.0  hit_data[189] -> g_column[1].u_port_slice.follow_q
    result and call queues   max       9     -29.1  call_ready[0] -> u_final_merge...u_call_queue.in_ready
    block buffer read        max     128     -22.4  u_tile0/g_t3[1].u_t3.out_data[106] -> u_tile0/g_t4[1].u_t4.out_data[3]
    fill bus                 max       1     -21.0  fill_rsp_tag[2] -> u_fill_return.valid_q[6]
    clock gating             max       2     -19.1  fill_req_ready -> u_fill_arbiter.u_out_gate.u_icg/ENA
    ray table loop           max      24      -6.8  u_tile1/g_t4[1].u_t4.out_data[11] -> u_tile1/u_rays.g_entry[4].attenuation_q[8]
    index                    max       8      -5.9  u_tile0/u_fifo.head[5] -> u_tile0/g_front[1].u_t1.out_valid
    crossbar lanes           max       2      -0.3  g_column[5].u_port_slice.follow_q -> g_column[0].u_lane_select.allow_q[0]

The tile alone gives the same tile classes (block buffer read -22.4 ps on 16
ends, ray table loop -6.8, index -5.9) and one more, its call queue write
pointer behind ``cfg_threshold`` at -26.6 ps, which the top does not see
because the threshold comes from a quasi-static register there. Revision
1.1's layout adds two ends in class APB and reset: the address crossing
``u_apb.addr_q[7]`` to ``u_config.rdata_q[6]`` fails by 8.6 ps through the
ECO's tap on address bit 7, where release 1.0 meets the same bound with
169.6 ps to spare. Its ``call_ready[0]`` input fails by 54.1 ps. No path of
the reset class failed.

Diagnosis
---------

* **Port slices, result and call queues, fill bus, clock gating.** Every one
  of these starts at a core port, whose budget stays at 400, 450 or 500 ps,
  so the block's side loses the full 91 ps. The worst paths share two
  features: the capturing flop's clock arrives 60 to 72 ps before the mean
  arrival that the budget counts from, and two or three hold buffers
  (60 to 80 ps) sit on the port's net ahead of its fanout, placed there by
  the hold repair for the slower branches of the same net. The logic itself
  is 8 to 12 cells, mostly LVT, that the release flow never had to speed up.
* **Block buffer read, ray table loop, index.** Tile paths of 20 to 24 LVT
  cells with 2 to 25 ps to find. The release tile met 1.0 GHz with 64 ps in
  hand, so its repair never swapped them to SLVT.
* **Crossbar lanes.** Two ends within 0.3 ps.
* **APB and reset.** Only revision 1.1's ECO layout fails, through its tap.

The fixes for each class are in the grade's plan (``doc/plan.rst``), and
the first layout is ``runs/grade-1.rst``.
