r02: near-tail length from the first count
==========================================

The specification's plan is about 50,000 cells with 32 near-tail taps, and
allows 24 to 48 once trial synthesis gives the area. The same synthesis run
at 32, 40 and 48 taps gave:

.. list-table::
   :header-rows: 1

   * - NEAR_TAPS
     - Cells
     - Registers
     - Area (um2)
   * - 32
     - 36,457
     - 6,667
     - 8,093
   * - 40
     - 41,538
     - 7,105
     - 8,701
   * - 48
     - 44,427
     - 7,545
     - 9,172

Each tap costs about 500 cells, so no allowed length reaches 50,000. The
design uses 48 taps, the nearest, and the planned size becomes the count. The
model reads NEAR_TAPS from the RTL package, and its vectors were regenerated.
The model's own direct-form test then failed at tap 39, because the model
kept only 48 groups of history where 48 taps need 53. The history now holds
NEAR_TAPS + 16 groups.
