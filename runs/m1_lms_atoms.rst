M1: LMS restricted to symmetric atoms
=====================================

The first LMS kept the tap sum and first moment exactly constant by adapting
on every second-difference atom (1, -2, 1). The model's long read showed that
this still lets the timing loop and the equalizer drift together:

::

    python3 model/run_long.py long --noise 2 --edge-shift 0 --bits 600000 --every 20000 --atoms all --lms-shift 2
    python3 model/run_long.py long --noise 2 --edge-shift 0 --bits 600000 --every 20000

==========================  ======================  =================
atoms                       sampling phase (T)      energy centroid
==========================  ======================  =================
all (1,-2,1), before        +0.21, still rising     2.29 taps
two symmetric, after        within +-0.004          2.000 taps
==========================  ======================  =================

The outer taps took an alternating pattern that kept the first moment while
the main lobe moved. The fix adapts only (1,-2,2,-2,1) and (1,-2,1) about the
main tap, so the equalizer stays linear-phase and phase belongs to the timing
loop alone. Taps outside the main tap +-2 keep their written value. The model
also lost a few bits after lock when adapting during acquisition, so LMS and
the reference levels now adapt only while LOCKED. Both sums stayed exact over
1.5 Mbit at 4x DVD with 6 LSB noise (``python3 model/run_long.py long``).
Figures are from the model, not the RTL.
