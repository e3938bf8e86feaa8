Global route overflow in the decision unit
==========================================

The decision unit's first global route ended with six overflowing edges,
all on M6 at the west edges of the replicas of lanes 1 and 2 (x = 93.5 and
159.0 um). Timing at that stage was met (setup +29.6 ps, hold +10.7 ps at
FF). The final congestion report::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M4        292625   100360      34.30%       0 /  0 /  0
   M6        272772   115200      42.23%       1 /  0 /  6

Diagnosis
---------

Every net named in the congestion markers carried one bit of the 256-bit
profile staging row to the write data pins of three or four replicas, for
example ``net1133: u_profile3/wd_in[131] u_profile2/wd_in[131]
u_profile1/wd_in[131]``. Each replica covers the lower 47 um of its lane,
where M1 to M4 are blocked, so the row's wires cross the other lanes'
replicas on M6, the one horizontal layer left over them. The stock
adjustment keeps a quarter of every layer's tracks in reserve.

Fix
---

The decision unit's global route keeps 10% of M6 in reserve instead of
25%, and the other layers as before.

.. list-table::
   :header-rows: 1

   * - run
     - M6 reserve
     - overflow (edges)
     - M6 usage
     - setup at SS
     - hold at FF
     - detailed route
   * - first
     - 25%
     - 6
     - 42.2%
     - +29.6 ps
     - +10.7 ps
     - not started
   * - second
     - 10%
     - 0
     - 32.5%
     - +33.3 ps
     - +11.6 ps
     - 0 violations

The staging row remains the densest traffic in the partition. A register
copy of the row for each pair of lanes would halve it, if a later change
crowds M6 again.
