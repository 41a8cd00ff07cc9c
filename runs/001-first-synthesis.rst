Run 001: first synthesis of the full RTL
=========================================

The full RTL at 32 lanes was synthesized by ``make synth`` (ORFS, slow corner, LVT, RVT and SLVT, no ABC pass inside ``synth``) at commit ``8a0b353``.

.. code-block:: text

   136838 3.36E+04 cells
    25496 7.43E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\radar_detector': 33551.282660

==================  ============  =========
item                plan          synthesis
==================  ============  =========
cells               about 50,000  136,838
flip-flops          -             25,496
cell area (um2)     7,500         18,365
macro area (um2)    15,186        15,186
SLVT share          at most 25%   13.1%
==================  ============  =========

The netlist is 2.7 times the planned cell count. A quarter of the cells are flip-flops, and the largest parts are the sync array (about 44,000 cells, of which 32,000 are lanes), the classifier (24,000), the front end (17,000) and the prefix correlator (16,000). The plan's estimate of 7,500 um2 counted far fewer registers than the halfband histories, the mark map, the window write buffer and the lane accumulators need.

``LANES`` stays at 32. The accepted range of 30 to 40 lanes moves the total by about 1,000 cells a lane, so no lane count comes near 50,000. Thirty lanes would save about 2,000 cells but needs a realigning shifter between the window memory and the window, and leaves 66 idle cycles a batch instead of 327. The size check of the specification (1.5 times the locked 100,000 cells) is met.

Unchecked here: timing, which needs placement (run 002).
