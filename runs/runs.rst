Runs
====

Every flow run that decided something has a record beside this page. Slack is
setup and hold at SS after placement with ideal clocks, the constraints of
``constraints/tlb_slice.sdc`` (30 ps uncertainty, 5% derates) and placement
parasitics. Area is standard-cell area with taps, macros apart.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - `slice-place-depth16 <slice-first-placement.rst>`_
     - 9090925, ``REPLAY_DEPTH`` 16
     - slice
     - detailed placement
     - -348.7
     - -82.3
     - 11.5
     - 0
     - not run
     - 32,852
     - 5,322
     - 58.8%
   * - `slice-place-depth12 <slice-replay-depth.rst>`_
     - 9090925, ``REPLAY_DEPTH`` 12
     - slice
     - detailed placement
     - -339.0
     - -80.4
     - 10.0
     - 0
     - not run
     - 29,139
     - 4,710
     - 55.9%
   * - `slice-place-depth8 <slice-replay-depth.rst>`_
     - 9090925, ``REPLAY_DEPTH`` 8
     - slice
     - detailed placement
     - -364.7
     - -85.7
     - 9.9
     - 0
     - not run
     - 26,602
     - 4,103
     - 53.1%
   * - `top-place-5 repaired <top-first-placement.rst>`_
     - b47380c, slice abstract of 9090925
     - top
     - detailed placement
     - -32.4
     - -0.08
     - 10.9
     - about 457,000 (see record)
     - not run
     - 13,301
     - 3,322
     - 86.5%
   * - `slice-place-fixed <slice-timing-fix.rst>`_
     - 5c40183, ``REPLAY_DEPTH`` 16
     - slice
     - detailed placement
     - +28.9
     - 0
     - 9.9
     - 0
     - not run
     - 33,106
     - 4,607
     - 59%
   * - `slice-place-depth8-fixed <slice-timing-fix.rst>`_
     - 6ed95db, ``REPLAY_DEPTH`` 8
     - slice
     - detailed placement
     - +11.0
     - 0
     - 9.8
     - 0
     - not run
     - 27,163
     - 4,119
     - 53.1%
   * - `top-place-depth8 <top-first-placement.rst>`_
     - 6ed95db, slice abstract at depth 8
     - top
     - detailed placement
     - +6.9
     - 0
     - 11.7
     - about 451,000 (see record)
     - not run
     - 13,943
     - 3,281
     - 86.5%
