r35: shift-mode timing reports
==============================

``make shift-reports`` (``scripts/sta_checks.py shift --report-only``) ran on
r35's final databases at commit 071459a: both levels and the flat design, in
shift and capture, at the slow and fast corners, on the flow's own typical
extraction (``6_final_{corner}.spef`` all point at it) with the views of
``build/rcc_lane``. The full reports stay in ``build/reports/shift/``; these
lines are from its ``summary.txt``.

The sign-off command times the same modes on its own extraction, whose slow
corner scales the capacitance by 1.12 and fast by 0.88, so its figures are
worse: top setup -0.57 ns and hold -0.043 ns in shift and capture where this
report gives +0.158 and -0.010 ns.

Worst slack by scope, mode and corner::

    scope      mode     corner  check  worst ns  violators  status
    rcc_lane   shift    slow    setup  0.226     0          ok
    rcc_lane   shift    fast    hold   -0.082    39         MISS
    rcc_lane   capture  fast    hold   -0.082    39         MISS
    pelmo_rcc  shift    slow    setup  0.158     0          ok
    pelmo_rcc  shift    slow    hold   0.207     0          ok
    pelmo_rcc  shift    fast    hold   -0.010    1          MISS
    pelmo_rcc  capture  fast    hold   -0.010    1          MISS
    flat       shift    fast    hold   -0.084    140        MISS
    flat       capture  slow    setup  -0.643    23         MISS
    flat       capture  fast    hold   -0.084    147        MISS

Paths between shift groups. In shift the stagger's group clocks are cut from
one another, and only scan data pins lie on those paths (the exception proof
of ``make check-exceptions``); the lifted view times them anyway::

    mode     corner  view    check  worst from  to       worst ns  status
    shift    slow    lifted  setup  u_lane3     top      -5.898    cut, scan D only
    shift    slow    lifted  hold   top         u_lane3  -15.797   cut, scan D only
    capture  slow    sdc     setup  u_lane2     top      10.842    ok
    capture  fast    sdc     hold   top         u_lane1  0.103     ok

Port registers under the stagger, worst offset from the mean of their group::

    level      corner  registers of  clock            worst offset  budget  status
    pelmo_rcc  slow    top           clk_shift        +0.432        0.60    ok
    pelmo_rcc  slow    u_lane3       clk_shift_lane3  +0.065        0.60    ok
    pelmo_rcc  fast    top           clk_shift        +0.268        0.60    ok

The flat misses are the lanes' own scan hold at fast (as in the lane's
sign-off) and capture recovery from the ``rst_fabric_n`` input port into the AHB slave (``u_ahb_slave.next_index``); neither was analysed
further in this run.
