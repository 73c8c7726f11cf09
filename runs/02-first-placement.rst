First placement of the full RTL
===============================

The first run of the flow on the full RTL (CQ_DEPTH 32) went through global
placement, placement repair and detailed placement. The floorplan came out at
2,666.54 x 2,055.80 um (core 5,384,219 um2) from 45% utilisation at 1.3:1,
with the context SRAMs in a column at x = 486 um and the page SRAMs at
x = 1,497 um, all R0, and channels of 88.9 and 73.7 um between them.

Global placement was slow. Its single timing-driven step runs repair_design
over every net, and scan_en (9,766 loads after scan replacement) and the core
reset (8,051 loads) had no buffer tree yet, so the parasitic reduction of
those nets alone took most of the 70 minutes.

Placed timing at the slow corner (ss_100C_1v60, maximum RC, ideal clocks,
5% derate and 10% on the SRAMs, scan flops in) missed clk_core on 27
endpoints::

    capture clock          WNS (ns)     TNS (ns)    failing
    clk_cfg                   2.861        0.000          0
    clk_core                 -1.160      -13.213         27
    clk_up                    1.308        0.000          0

Every failing path starts at a context SRAM's read data, after the falling
edge, and ends in the bank's B2 registers::

    6.430   clock clk_core (fall edge)
    6.926 v u_context_ram.g_bank[0].u_sram/dout1[21]
    7.220 v wire32939/X (buf_12)
    ...     forward mux, 14-bit room compare, state select
   13.292 ^ u_context_engine.g_bank[0].u_bank.b2_complete/D (sdfrtp_1)
   -1.160   slack (VIOLATED)

The half cycle held the forward mux, the length compare and the whole state
table, 17 cells deep, where the plan allows only the forward mux, the add and
the state select. A second cause is distance: each context SRAM's read data
leaves on its north edge into a channel that a soft blockage keeps free of
logic, so the B1 logic sits beside the column and the read data crosses a
wire of several hundred microns (the buf_12 above).

The fix was in the RTL. The state table moved from B1 to B2, which now
applies it to registered values and drives the write, the completion, the
release and the value forwarded to B1. B1 keeps the forward mux, the 13-bit
add and the room compare. The bench and the mutants pass unchanged (29 of 30
and 19 of 20). The channel north of each context SRAM is the next floorplan
change, so that B1 can sit within about 100 um of the read pins as the plan
asks.

Not checked in this run: clock tree, hold, routing and IR. Shift mode was
only checked for constraint coverage.
