Top grid before placement, 10 um channels and one global route
===============================================================

The top of cd61f39 (``runs/top-route-4.rst``) built its straps after global routing and routed a
second time over them, and that second route detoured nets round the column. This record follows
the next flow through trials on a placed top with 10 um channels, the whole grid built in the
power stage, the bump map from the die and the M8 and M9 mesh of the design specification's power
section. The trials used the placed slice's LEF of the flow of 78d3698 (footprint and result pins
spread over the slice's height) with the Liberty views of slice-route-6, so their timing is not
the final one. Each was judged at global route by CUGR's wire overflow and by the number of nets
whose guides leave their pins' box by more than 20 um (``flow/bharal_tlb/detours.tcl``).

Placed top of top-trial-5
-------------------------

``make route-top SLICE_VIEW_STAGE=trial_views`` at 5 threads, stopped at detailed routing:

.. code-block:: text

   flow: 80 bumps (VDD 40, VSS 40), 960 feed points, first at 32.5, 20.5 um
   groute:   flow: 52 nets leave their pins' box by more than 20 um
   groute:   worst slack max 0.29   worst slack min 8.00   tns max 0.00
   reroute:  flow: 28 nets leave their pins' box by more than 20 um
   reroute:  worst slack max -209.68   worst slack min -86.96   tns max -1973.73

The repair on the first route's parasitics met setup and hold, and the second CUGR route,
needed only to give the repaired nets guides, detoured other nets and lost 210 ps.

Grid and capacity trials
------------------------

Each trial rebuilt the grid on the placed top of top-trial-5 and ran CUGR once (2 or 3 threads).

.. list-table::
   :header-rows: 1

   * - Trial
     - Wire overflow
     - Nets detoured
   * - Grid of this flow, 0.25 on every layer
     - 26
     - 40
   * - M5 at 16.2 um and M6 at 10.8 um in the strips and channels
     - 28
     - 40
   * - No M5 or M6 straps, rails joined to M7 by stacks
     - 66
     - 43
   * - Grid of this flow, 0.25 on M2 and M3, 0.15 on M4 and M5, 0.1 on M6 and M7
     - 0
     - 23
   * - As above, side strips' M3, M5 and M7 taken down to 5% or 20% by region
     - 0
     - 24
   * - As above, M7 straps moved 5.4 um east
     - 0
     - 20, at the new strap positions

The straps in the channels were not the cause: neither sparser straps nor none changed the count.
Almost every detoured net crosses one slice from a channel stage to the pin of the slice above,
and its pins lie under an M7 strap pair. Moving the straps by half their pitch moved the detours
with them (from x = 142, 153, ..., 241 um to 170, 181, ..., 234 um). Both routers take those nets
round the column on M3 and M4 rather than jog to a free M7 track in the channel: after the CUGR
route, an incremental route of the 24 detoured nets with the stock router detoured them again,
some east in place of west. Region adjustments over the side strips changed nothing in CUGR.

With the broadcast pins 0.45 um apart there is no room between them for a strap pair of
1.25 um, so the cure is in the slice's pin placement: the broadcast and miss pins must leave
gaps where the top's M7 straps cross the slice. That needs a new slice layout and is the next
step.

Corridors and the ctl_clk offset (top-trial-6)
----------------------------------------------

The flow of 4df34db on the same views (``make route-top SLICE_VIEW_STAGE=trial_views``, 5 threads)
keeps the second CUGR route, which gives the repaired nets guides, and then gives every net that
still leaves its pins' box by more than 20 um a corridor 3 um wider than that box on M1 to M7.
The slices stand a channel apart with no channel over 10 um (9.984 um below slice 0, 9.992 um
above), and ctl_clk is balanced 20 ps after clk's target.

.. code-block:: text

   flow: round 22, target 695.3 ps, ... ctl_clk 708
   repair:   Inserted 2205 hold buffers
   groute:   flow: 50 nets leave their pins' box by more than 20 um
   groute:   worst slack max 3.27   worst slack min 8.00   tns max 0.00
   reroute:  flow: 28 detoured nets given a corridor of 3 um over their pins
   reroute:  flow: 0 nets leave their pins' box by more than 20 um
   reroute:  worst slack max -7.63   worst slack min 7.78   tns max -11.03

.. list-table::
   :header-rows: 1

   * - Figure
     - top-trial-5
     - top-trial-6
   * - Hold buffers (repair, global route)
     - 2,819, 84
     - 2,205, 106
   * - Setup after the final global route
     - -209.7 ps
     - -7.6 ps
   * - Nets detoured after the final global route
     - 28
     - 0

The first detailed-route pass of top-trial-6 ended with 14,017 markers in 45 minutes on 5
threads, against 70,419 after the first pass of top-route-4. The trial was stopped there for the
layout on the new slice's views (top-route-5).
