r01: first synthesis of the lane partition
==========================================

The partition was synthesized at the slow corner with the marker search at its planned width,
N = 32, and again at N = 8. Counts are by unit, each gate counted with the registers it feeds.

.. list-table::
   :header-rows: 1

   * - unit
     - N = 32
     - N = 8
   * - decoder
     - 53,163
     - 53,039
   * - lane front end
     - 8,507
     - 6,676
   * - error accounting
     - 4,071
     - 3,878
   * - flit stage
     - 3,946
     - 3,941
   * - gearbox
     - 2,935
     - 2,994
   * - elastic buffer
     - 1,305
     - 1,330
   * - registers, ring node, bridge, crossings and the rest
     - 2,698
     - 2,630
   * - total
     - 76,625
     - 74,488

Cause
  The decoder alone is 53,000 cells. Its key equation solver holds 122 general GF(2^10) multipliers
  (about 28,000 cells), of which 29 keep the low terms of S times Lambda for Omega. The marker search
  costs far less than the plan assumed. Its comparisons are symbol matches at fixed window positions,
  which every offset shares, so the search width moves the total by under 3%.

Decision
  We set ``SEARCH_OFFSETS`` to 8, the value nearest the planned 37,000 cells. The partition stays near
  74,500 cells at every width, so the planned size is corrected to that figure and the outline is
  sized from it. Lock then takes up to 16 marker periods.

Not checked
  The N = 8 count comes from a synthesis of the same sources with the default width changed, in a
  scratch build. Neither run was timed beyond the synthesis estimate.
