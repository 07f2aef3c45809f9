Run 1, first synthesis
======================

The flow's synthesis (Yosys at the slow corner, flat, ``ASAP7_USE_VT = LVT RVT SLVT``, empty adder map, ABC speed
script, ``DFFHQx4`` barred so that every flop maps to a cell with a scan twin) of the RTL as it stood before commit
cc9b1ba, with ``ROOT_WIDTH`` 4 and FIFO depths 24 and 48. Report excerpt (``synth_stat.txt``)::

   105366 4.32E+04 cells
    28387 8.28E+03   DFFHQNx1_ASAP7_75t_L
     7842  343.009   INVx1_ASAP7_75t_R
     5325  388.193   BUFx2_ASAP7_75t_SL
   Chip area for module '\sardonyx_are': 43150.121100

The 43,150 um2 holds 28,010 um2 of macros, so standard cells are about 15,140 um2. The requirement plans about
50,000 cells and the architecture estimated 58,600. By unit, from unit syntheses: merge tree 35,900 to 39,200 (14,500
flops, mostly the six FIFOs), eight leaf readers 19,600 to 24,900, formatter 19,300 to 21,800, combine 8,100,
ingress 5,000 to 5,400, run writer 2,700 to 4,000.

Decision. ``ROOT_WIDTH`` stays 4. At 2 the tree drops to about 28,000 cells, so the block would still be near 95,000,
and the root would deliver two entries a cycle against locked throughput goals of 3.8 and 3.95. The planned size in
the specification is corrected to the measured count. The excess is open in ``signoff/pending`` as ``cell_count``.
