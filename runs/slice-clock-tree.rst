Slice clock tree and hold repair
================================

The first runs of the slice's clock tree stage (commit b82dba5's parents, ``REPLAY_DEPTH`` 8,
27,163 cells after synthesis) built the tree and then repaired setup and hold in the same
session. Hold repair ran out of its buffer allowance:

.. code-block:: text

   [INFO RSZ-0046] Found 5643 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9694 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the allowance raised, the next run repaired hold with 10,525 buffers (+6.7% area) and
still failed setup at the output ports by up to 668 ps.

Cause
-----

Two causes added up. The port budgets count from the registers' mean clock arrival, which the
constraints take when they are read. The session had read them with ideal clocks, so after the
tree every input and output path carried the whole insertion delay (about 370 ps at SS) against
budgets measured from 0. Every input's hold check and every output's setup check failed by about
that much. Second, the tree builder balances the 83 clock gates on a tree of their own against
the 1,719 ungated registers, and the two sides differ by up to 150 ps at SS. The chains had been
stitched before the tree, by place only, so that many links joined a gated and an ungated flop.

.. code-block:: text

   361.50 source latency u_replay/tail[1]$_SDFFE_PN0P_/CLK ^
  -157.69 target latency u_replay/g_entry[3].u_entry_gate/u_icg/CLK ^
   233.81 setup skew

Three tree builder settings were compared on the same placed slice (hold endpoints below 0 at SS
with ideal budgets): the default and ``-balance_levels`` gave the same tree (1,723 endpoints, hold
skew -126 ps), and ``-no_insertion_delay`` was worse (2,532, -253 ps).

Fix
---

The clock tree stage now reads the constraints again once the tree is built, and so does every
later stage. Stitching moved after the tree, and orders each chain by leaf clock net before place.
The tree is the builder's default with ``-balance_levels``.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints repaired
     - Hold buffers
     - WNS after repair (ps)
     - Hold after repair (ps)
   * - Budgets from ideal clocks, chains by place
     - 3,380 (worst -345 ps)
     - 10,525
     - -156.7
     - -16.8
   * - Budgets read again, chains by leaf net
     - 1,003
     - 1,551
     - +10.8
     - +7.8

Global routing of the second run then gave no overflow, WNS +9.4 ps and hold +6.6 ps (worst of
SS and FF, routed estimates). The gated and ungated registers still differ by about 150 ps, which
the clock gates' enable paths pay for at SS (the worst setup endpoints are the gates' ENA pins).
