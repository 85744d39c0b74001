=====================================
First synthesis and the layer count
=====================================

The first synthesis of the full RTL sets ``NUM_LAYERS``. We ran the flow's
synthesis (``make flow-synth``, WC corner, approved cell list, flops on
DFFHQN, clock gates inserted) at two, three and four layers on the RTL of
commit ``fb2afac`` with the canceller pipelining then in the work tree, as
variants ``layers2``, ``layers3`` and ``layers4``.

======== ================ ====================== ============ ===========
layers   cells            without buffers, ties  area (um2)   SLVT share
======== ================ ====================== ============ ===========
2        137,986          130,140                28,913       11.7%
3        157,124          148,362                34,718       13.5%
4        175,233          165,586                40,370       12.8%
======== ================ ====================== ============ ===========

Every count is far above the plan's estimate of about 50,000. Two layers come
nearest to it, and only two and three layers stay under the size check's
ceiling of 1.5 times the locked 100,000 cells (logic cells, buffers and ties
aside). We set ``NUM_LAYERS`` = 2 in ``rtl/clic_pkg.sv`` (commit ``1d932dc``)
and regenerated the bench cases.

The cell-list check found no instance outside the approved list at any count:

.. code-block:: text

   netlist build/flow/results/asap7/clic/layers2/1_2_yosys.v (top clic)
     standard-cell instances  137986
     without buffers and ties 130140 (7844 buffers, 2 ties)
     macros                   6
     instances off the list   0
     SLVT share               11.7% (16187 of 137986, limit 25%)
   CELL LIST PASS

Where the cells go
==================

Unit syntheses of the estimator alone gave about 51,600 cells at four layers
and the front end (parser, regenerator, allocation table, grid store) about
21,000, against the plan's 7,000 and 9,000. The estimator's gate computes
exact squares and products of up to 52 bits for each lane and CDM group within
the 14-cycle delivery budget, and the allocation table keeps 1,548 flops of run
lists. The delay line's per-beat sideband is about 3,150 flops. These figures
come from the units' own yosys runs and are estimates. Reducing the gate's
precision, sharing one gate pipeline between the lanes and keeping the run
lists in a smaller form are the next area steps. Each changes the
specification's arithmetic or latency, so each needs the model and the bench
changed together.
