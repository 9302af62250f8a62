.. ===========================================================================
.. iq_table.rst : point-target image quality record
.. ===========================================================================

========================================
Point-target image quality, 4096 by 4096
========================================

This record is written by tools/iq_run.py (--log2n 12) at commit 12a2e5fd0dda.
Raw blocks come from the point-target generator, the take tables from the seed
generator, and every scene is focused by the floating-point reference and by
the bit-exact model.

1 Seeds
=======

The largest phase error of the expanded seeds against the exact phase
functions, over every line and sample, is listed below. The bound is 0.01 rad.

============  =============  =========  ========  ========  ========
Scene         Centroid (Hz)  Wrap line  φ1 (rad)  φ2 (rad)  φ3 (rad)
============  =============  =========  ========  ========  ========
squint_200hz  200.0          2189       1.94e-05  2.20e-05  1.93e-05
zero_doppler  0.0            2048       1.94e-05  2.20e-05  1.93e-05
============  =============  =========  ========  ========  ========

2 Model runs
============

The model ran once with output shift 0 to find the output exponent and again
with the shift below, chosen to place the brightest sample near 2^14.5. The
last column gives the rms difference between the model and reference images
over the whole block, relative to the reference peak.

============  =======  ========  =========  =========  ======================
Scene         Shift S  Exponent  Largest o  Saturated  Error rms to peak (dB)
============  =======  ========  =========  =========  ======================
squint_200hz  -1       24        12756      0          -92.3
zero_doppler  -1       24        12776      0          -92.3
============  =======  ========  =========  =========  ======================

3 Impulse response
==================

Each target is measured on range and azimuth cuts through its peak after
16-fold upsampling. The main lobe runs from null to null, and sidelobes are
counted to ten resolution widths from the peak. Resolution is the -3 dB width
in samples. The bars are 0.2 dB on PSLR and ISLR and 3 % on resolution.

============  ======  =======  ========  ========  ========  ==========  ==========  ==========  ======  ======  =========  ====
Scene         Target  Cut      Ref PSLR  Ref ISLR  Ref res.  Model PSLR  Model ISLR  Model res.  ΔPSLR   ΔISLR   Δres. (%)  Bars
============  ======  =======  ========  ========  ========  ==========  ==========  ==========  ======  ======  =========  ====
squint_200hz  near    range    -29.46    -24.08    1.359     -29.46      -24.08      1.359       +0.001  +0.002  -0.01      pass
squint_200hz  near    azimuth  -36.66    -30.92    6.624     -36.61      -30.93      6.624       +0.050  -0.004  +0.00      pass
squint_200hz  mid     range    -29.45    -24.08    1.359     -29.48      -24.08      1.359       -0.029  -0.005  +0.02      pass
squint_200hz  mid     azimuth  -36.65    -30.93    6.624     -36.63      -30.93      6.623       +0.017  -0.001  -0.01      pass
squint_200hz  far     range    -29.45    -24.08    1.359     -29.48      -24.09      1.359       -0.028  -0.011  +0.01      pass
squint_200hz  far     azimuth  -36.65    -30.93    6.624     -36.61      -30.93      6.623       +0.037  -0.005  -0.01      pass
zero_doppler  near    range    -29.45    -24.08    1.359     -29.46      -24.08      1.359       -0.016  -0.004  -0.01      pass
zero_doppler  near    azimuth  -36.66    -30.95    6.624     -36.60      -30.95      6.623       +0.063  -0.007  -0.01      pass
zero_doppler  mid     range    -29.46    -24.08    1.359     -29.49      -24.09      1.359       -0.033  -0.009  +0.01      pass
zero_doppler  mid     azimuth  -36.65    -30.94    6.623     -36.64      -30.93      6.626       +0.007  +0.014  +0.04      pass
zero_doppler  far     range    -29.44    -24.08    1.359     -29.44      -24.08      1.359       +0.007  -0.004  +0.01      pass
zero_doppler  far     azimuth  -36.67    -30.95    6.624     -36.62      -30.95      6.623       +0.052  -0.006  -0.00      pass
============  ======  =======  ========  ========  ========  ==========  ==========  ==========  ======  ======  =========  ====

4 Peak positions
================

Peak positions are in samples, output line (range) then azimuth sample. A peak
must lie within 0.5 sample of the target's position.

============  ======  ================  ==================  ==================
Scene         Target  Expected          Reference           Model
============  ======  ================  ==================  ==================
squint_200hz  near    512.00, 1802.24   512.000, 1802.250   512.000, 1802.250
squint_200hz  mid     2048.00, 2048.00  2048.000, 2048.000  2048.000, 2048.000
squint_200hz  far     3584.00, 2293.76  3584.000, 2293.750  3584.000, 2293.750
zero_doppler  near    512.00, 1802.24   512.000, 1802.250   512.000, 1802.250
zero_doppler  mid     2048.00, 2048.00  2048.000, 2048.000  2048.000, 2048.000
zero_doppler  far     3584.00, 2293.76  3584.000, 2293.750  3584.000, 2293.750
============  ======  ================  ==================  ==================

5 Verdict
=========

Every check passed.
