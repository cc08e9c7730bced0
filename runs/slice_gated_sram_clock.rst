.. ===========================================================================
.. slice_gated_sram_clock.rst : first whole sign-off of the routed slice
.. ===========================================================================

=============================================
Run 5: SRAM Clocks Behind Clock Gates
=============================================

Run 5 was the first routed slice to go through the whole sign-off, twice on
the same layout. Timing, routing, DRC and LVS passed (setup +53.0 ps at SS,
hold +11.0 ps at FF). The first run stopped its netlist checks at a naming
fault, and the second, with the names mended, found two more faults of the
layout.

.. code-block:: text

   FAIL  equiv   fail macros: 4 of 407 macro inputs differ from the synthesised netlist:
                 u_vertex_gather.u_cache.u_macro/clk, u_node_update.g_union_memory[2].u_union_memory.u_macro/clk, ...
   FAIL  electrical   fail slew/func/SS: 33 pins over; worst
                 u_vertex_gather.u_miss_queue.g_entry[13].g_slot[2].u_gate.u_icg/SE 0.1693 ns (at most 0.16)
   ERROR rtl     yosys exited with 1: ... Cannot add cell `\clkbuf_sram_u_node_update_g_union_memory_0_...'
                 because a signal with the same name was already created

Each SRAM's clock pin is taken off the net before the clock tree is built
and given a buffer of its own, fed from the net ahead of the nearest leaf
buffer. Four of the five nearest leaves sat behind clock gates, so those
SRAMs were clocked only while an unrelated enable was high. Only leaves of
the free-running tree are taken now. Timing could not show this fault, and
the equivalence check did.

``scan_en`` is held constant in both modes, so repair passed over its buffer
tree, and the extracted slew at 33 scan-enable pins of clock gates and flip-
flops reached 169 ps against the 160 ps limit. Each repair of limits now
lifts the constant for the call, and the post-route round repairs them on
extracted wires as well.

The scan-enable buffers and the SRAM clock buffers had the names of their
own output nets, which the netlist reader of the sign-off command refuses.
Their instances now carry names of their own. The 24 unread bits of
``leaf_data`` (bits [127:104] of the leaf ID, which the top checks) are
listed under ``[[allow]]`` in the sign-off configuration with that reason.

The figures of run 5 and of the next run are listed in the following table.

===============================================  ==========  ==========
Figure                                           Run 5       Run 6
===============================================  ==========  ==========
SRAM clocks behind a clock gate                  4 of 5      0 of 5
Scan-enable pins over 160 ps (SS, extracted)     33          0
SRAM inputs with a delay cell and a buffer       140         43
Hold cells, share of cell area                   3.29%       2.26%
===============================================  ==========  ==========
