Runs
====

Every run that decided something, newest last. Figures at ss_100C_1v60 unless
stated; "placed" timing is after detailed placement with ideal clocks and
estimated wires.

=====  ===========================  =======  ===============  =========  ==========  ==========  ========  =====  =====================
run    what                         RTL      stage reached    WNS (ns)   TNS (ns)    hold (ns)   overflow  DRC    area
=====  ===========================  =======  ===============  =========  ==========  ==========  ========  =====  =====================
S1     first synthesis, TAPS = 11   30696f8  synthesis        --         --          --          --        --     70,122 logic cells
S2     synthesis, TAPS = 9          30696f8  synthesis        --         --          --          --        --     64,934 logic cells
M1     model long read, LMS atoms   da2980d  model            --         --          --          --        --     --
M2     model loop latency           da2980d  model            --         --          --          --        --     --
P0     placement, earlier RTL       (work)   detailed place   -1.417     -4.269      --          --        --     75,317 cells
P1     placement                    30696f8  detailed place   +0.190     0.000       +0.535      --        --     48.36% utilization
B1     bench and mutants            519a3f9  function         --         --          --          --        --     18 of 30 mutants
=====  ===========================  =======  ===============  =========  ==========  ==========  ========  =====  =====================

P1's fast-corner figures are setup +4.892 ns and hold +0.166 ns. P0 ran on an
uncommitted RTL snapshot of the same session, before the frequency
detector's added registers. No run has reached the clock tree or routing yet,
so overflow and DRC have no figure.

M2 is ``python3 model/run_long.py latency``: the delay from an NCO change to
the loop filter through the main tap, with 12.5% FIFO-empty cycles, averages
10.91 cycles and reaches 13 in 25 of 53,317 samples at 4x DVD (10.92 and 276
of 57,264 at 24x CD; 10.25 and 11 at 159.84 Mb/s). It is a model figure: the
RTL's loop latency has no committed measurement yet.

Records: ``s1_taps.rst`` (S1, S2), ``m1_lms_atoms.rst``, ``p1_placement.rst``,
``b1_bench_mutants.rst``. The placed layout is ``placement.png``.
