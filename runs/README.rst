Runs
====

Each row is one run that decided something. Setup and hold are core_clk's at
the slow and the fast corner, with 5% derates and the specification's
uncertainties, from the flow's own report unless the row says sign-off. DRC
counts the router's violations, or sign-off's deck where it ran. Area is the
standard-cell area without fill cells. A dash means the run did not reach or
measure that figure.

.. list-table::
   :header-rows: 1
   :widths: 16 9 12 9 8 8 8 10 12 8

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2), utilization
     - record
   * - sizing
     - ``c986d14``
     - synthesis, TAPS 1 to 3
     - met by 0.29 to 0.38 (estimate)
     - 
     - 
     - 
     - 
     - 23,615 to 50,222 cells
     - sizing
   * - first placement
     - ``e79d89a``
     - detailed placement
     - -0.27
     - -76.19
     - 
     - 
     - 
     - 53.0%
     - placement
   * - constraints fixed
     - ``4558b1b``
     - detailed placement
     - +0.46
     - 0 (core)
     - 
     - 
     - 
     - 594,033, 52.8%
     - constraints
   * - clock trees
     - ``4558b1b``
     - clock trees
     - +0.52
     - 0
     - +0.10
     - 
     - 
     - 618,587
     - clock trees
   * - first outline, routed
     - ``4558b1b``
     - GDS
     - +0.486 (sign-off)
     - 0
     - +0.106 (sign-off)
     - 0
     - 0 (router)
     - 625,035, 53.35%
     - routing
   * - ``signoff-first``
     - ``4558b1b``
     - full sign-off
     - +0.486
     - 0
     - +0.106
     - 0
     - 857 (wells)
     - 624,965, 53.35%
     - RTL freeze
   * - clock trunk trial
     - ``df407eb``
     - global route
     - +0.564
     - 0
     - +0.130
     - 0
     - 
     - 
     - clock trunk
   * - freeze outline
     - ``fe9a431``
     - GDS
     - +0.566 (global route)
     - 0
     - +0.110 (global route)
     - 0
     - 0 (router)
     - 623,647, 51.83%
     - RTL freeze
   * - ``signoff-freeze``
     - ``fe9a431`` (layout), ``d412235`` (configuration)
     - full sign-off
     - +0.272
     - 0
     - +0.029 (shift)
     - 0
     - 0
     - 623,647, 51.83%
     - sign-off at freeze
   * - ``scripts-freeze``
     - ``d412235``
     - own sign-off scripts
     - 
     - 
     - 
     - 
     - 
     - 51.83%
     - sign-off at freeze
   * - ``ci-freeze``
     - ``5438a8a``
     - ``make test`` from a clean clone
     - 
     - 
     - 
     - 
     - 
     - 
     - this table

``signoff-first`` is the full sign-off of the first routed outline (output in
``build/signoff/snap1`` when it ran). ``signoff-freeze`` is the full sign-off
of the freeze layout with the final configuration, run with ``--record``
(``runs/signoff.csv``). ``ci-freeze`` ran ``.ci/run`` with an empty ``HOME``
in a fresh clone on four cores: every step passed, in 9 minutes 31 seconds.
It passed again at ``cf6a2d8``, in 7 minutes 29 seconds. At that commit,
``make signoff`` in a fresh clone rebuilt the layout from the RTL, and its
final DEF equals the one that ``signoff-freeze`` judged, apart from the
header. That run (``make-signoff-clean``, 59 minutes, exit 0) ended
``SIGNOFF OPEN`` with 29 checks passed, the record check among them against
``runs/signoff.csv``, the same open routing item, and every own script and
the hand-off views passing.

Bench figures come from the bench runs of ``signoff-freeze``: 16 of 16 items,
``FIGURE msps 399.75`` and ``FIGURE readout_us 328.150``. Mutants caught 28 of
30 (93.3%) and 18 of 20 in control logic (90%), and coverage reached 99.6% of
lines and 99.2% of branches, in ``signoff run --only mutants,coverage`` at
``c2bb35e``; both checks passed again in ``signoff-freeze``.
