Top routing over the slices: the straps' columns (top-route-12)
================================================================

top-route-11's detailed route held at 122 markers. This record reads them again, gives the two
causes found, the fixes (eed5863, 6a5231f, f38e467) and the top built with them. The run is
top-route-11's clone and build folder (release-try-3's slice, the top's stages from synthesis to
scan seeded from release-try-3, gplace to repair of top-route-11, each read "up to date"), on
the recorded thread counts; each fix reran the stages from groute.

The markers read again
----------------------

top-route-11's record placed 62 of the 122 markers "between y = 600 and 610 um". That came from
the lower corner of each marker's box only. Read whole (``route_drc.rpt``, by script), the M7
markers are wires that run from y = 609.8 to 695.0 um, the whole height of ``u_slice6``: each
is a ``bc_data`` net from a repair buffer in the channel below ``u_slice6`` to the pins of both
``u_slice6`` and ``u_slice7`` (for example ``net10209``, ``bc_data[14]``, from ``place10211``),
on the M7 track between the two straps of a pair (VSS at 142.668 to 143.212 um, VDD at 143.372
to 143.916 um over x = 143 um), and two such nets on the same track. The other markers are their
pin ends against ``u_slice6``'s M5 and M6 shapes, and a few others of the same kind over
``u_slice2`` and ``u_slice3`` (``u_arbiter`` nets, ``clock_trunk_4_y`` on a VDD strap).

The grid sets the two straps of a pair 0.16 um apart (``add_pdn_stripe -spacing 0.16``). An M7
wire is 0.032 um wide and needs 0.072 um to a strap of that width on each side (the spacing table
of the technology LEF), 0.176 um in all: the track in the gap cannot be used. On top-route-8 the
same nets had left it for the tracks beside the pair only in the detailed route's fifth pass
(47 markers to 0).

The slices' ``bc_data`` pins stand 0.48 um apart on M5 at their south edge, so two or three of
them lie under each strap pair. The global router's gcells are 0.57 um wide, and the pair with
its spacings covers two of them whole, so both routers send those nets round the column (the
detours that ``straighten_detours`` gives a corridor over the pins). Over a slice an M7 wire can
neither change layer (the slice's obstructions cover M1 to M6) nor jog (M7 routes one way, on
grid, ``RIGHTWAYONGRIDONLY``), and the detailed router's workers are a few gcells wide, so a wire
that track assignment puts on a bad track there keeps it for the whole 85 um.

Fixes and runs
--------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - groute, reroute
     - Detailed route, markers after each pass
   * - 771ac21 (top-route-11)
     - none
     - CUGR 13, 22; 51 detoured nets
     - 9,726, 757, 286, 61; a second round 122 (the same 61, each counted twice), 122, 122, 122
   * - eed5863
     - a routing obstruction on M7 in each of the 25 gaps between the straps of a pair
       (``block_strap_gaps``, in the groute stage)
     - CUGR 13, 24; 40 detoured nets
     - 23,053, 5,559, 301, 77; a second round 154 (stopped). Most of the 77: three ``bc_data``
       nets on one track overlapping the edge of a strap, over the whole of ``u_slice6``
   * - 6a5231f
     - the corridor's M7 guide leaves out each strap's column (the strap widened by its
       spacing and half a wire, the pair and its gap in one)
     - CUGR 13, 24; 40 detoured nets
     - 4,917, 476, 166, 6; a second round 12 (the same 6, twice) after its first pass (stopped).
       The 6: three pairs of nets shorted on the last track before a strap's column
       (``net10225`` and ``net10226``, ``net10208`` and ``net10209``, ``stage3_data[61]`` and
       ``[62]``), a short and a spacing marker of ``u_arbiter`` nets on M7, one M3 short
   * - f38e467
     - each corridor's M7 guide is one gcell column of its own, clear of the straps' columns,
       the nearest to the net's pins that holds fewer than two corridors
     - CUGR 13, 24; 40 detoured nets
     - 4,783, 570, 195, 2; rounds 2 and 3: 4 (the same 2, twice), then 2 and 2 (94 minutes on
       14 threads in all; 425,241 um of wire, 242,162 vias). Left: ``u_arbiter/net10035`` and
       the clock net ``clknet_0_u_arbiter/g_buffer[5].u_buffer/g_entry[1].entry_clk`` shorted on
       one M7 track over ``u_slice3`` (neither is a corridor net), and ``u_broadcast/_1189_``
       shorted to VDD on M3 in the south strip

Each round of the droute stage is a new ``detailed_route`` call on the saved wires; its first
pass reports each marker left by the round before twice (61 to 122, 6 to 12), and no second
round on these layouts removed any.

The eco stage
-------------

The eco stage (e569d00) takes the wires of the signal nets named in the droute stage's markers,
keeping their guides, ahead of its own route, so that a wire stuck on a track over a slice is
routed again from its guides with the rest in place. Its first run on the droute stage above:

.. code-block:: text

   before the ECO (extracted wires, slow and fast corners in one session, functional mode):
     setup -82.07 ps, hold -34.28 ps
   561 cells to SLVT for setup; 155 cells of the test control register's fan-out to SLVT
   clock leaves: 9 leaf buffers moved among their sinks, 11 branch registers on leaves of their own
   port registers: mean arrival 772.1 ps at SS; 1 early register delayed, 76 registers
     (u_broadcast/response_data_q) left 37 to 39 ps after the mean
   hold: 252 delay cells (worst hold after them +0.14 ps in the stage's session)
   683 cells added, 1,366 nets to route again and 2,831 nets of the cells beside them;
     2 nets of the droute markers lose their wires
   detailed route, round 1: 3,979, 507, 411, 12 markers (about 14 minutes a pass on 14 threads)

Of the 12: ``net12301`` and ``net12302``, two nets of the ECO, shorted on one M7 track over
``u_slice3`` (x = 128.5 um, y = 324.7 to 410.1 um); the clock net
``clknet_0_u_arbiter/g_buffer[5].u_buffer/g_entry[1].entry_clk`` (the droute marker's net, routed
again) too close to another new net, ``net12359``, on M7 there; spacing markers of clock nets
against VSS on M2; a new net's five Recheck markers and one spacing marker on M1 to M3; and
``l2_rsp_data[132]`` shorted to VSS on M4 at the south edge. Plain rounds would keep the M7 pair
as they kept the droute stage's, so the stage was stopped at the start of its second round, and
the eco, hold_trim and hold_fix stages now take the wires of the signal nets in the markers
between rounds (``flow/bharal_tlb/route_markers.tcl``, aa20840; at most two such rounds). The
eco stage then started again on the same droute database (aa20840). It repeated the first run
to the figure (the same 683 cells, 1,366 and 2,831 nets, 2 droute nets, and 3,979, 507, 411, 12
markers in round 1); the 12 markers' signal nets, 8 of them, lost their wires, and round 2's
first pass reported 87 markers, and the round ended with the same 12 (87, then 15 and 12 in
its last two passes; the report read again by script). Routed again from their own guides, the
nets went back to the same tracks: ``net12301`` and ``net12302`` share one gcell column of M7
over ``u_slice3``, which the global route gave them, and the router puts both on its one free
track. Taking the wires alone does not serve; such nets need guides of their own, as the
corridors of the detoured nets have (one gcell column each, clear of the straps). Not yet
written. The third round (the same step again) was running at 00:10 UTC; hold_swap, hold_trim,
hold_fix, final and gds had not run, and sign-off, flat timing and the cell-mix check have not
run on top-route-12.

ir-retry-2
----------

The top's ``tool:`` row for IR was tried again, as the sign-off notes ask of every such row:
``signoff run signoff/bharal_tlb.toml --only ir`` with signoff 1.6d on top-route-8's final layout
(the recorded top). It read 3.4814% on VDD at ``u_slice3`` (132.534, 367.497 um) and 3.4591% on
VSS at ``u_slice2`` (132.534, 272.121 um), each slice again one node at the centre of its pin
shapes, as in ir-retry-1. The row stays open.

Left open by this record
------------------------

- The cause of the detours themselves: the slices' ``bc_data`` and miss pins stand at 0.48 um on
  M5 with no regard to the top's M7 strap pairs (10.8 um apart), so two or three pins lie under
  each pair. Pins placed clear of the pairs' columns would leave the global router nothing to
  detour; that is a change to the slice's pin placement, and so a new slice, its sign-off and a
  new top. Not tried.
- The droute stage's rounds: its second and third rounds (about 35 minutes) left the same two
  markers. The eco, hold_trim and hold_fix stages take the markers' nets' wires between rounds
  (aa20840); the droute stage does not yet, since that changes the stage's inputs and so its
  whole 94-minute route.
- 76 port registers of ``u_broadcast/response_data_q`` clocked 37 to 39 ps after the mean at SS
  in the eco stage, where the limit on port-register skew is 47 ps; sign-off has not read them.
