.. ----------------------------------------------------------------------------
.. R01_first_synthesis.rst
.. First synthesis of the full RTL
.. ----------------------------------------------------------------------------

===================================
R01 First synthesis of the full RTL
===================================

The first complete RTL, at six lanes with all 22 macros, was synthesized by the
flow's Yosys step (SS libraries, LVT, RVT and SLVT, clock gates inserted, ABC
at 1,176 ps). The statistics report gave the lines below.

.. code-block:: text

   459133 8.68E+04 cells
    55476 1.62E+04   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\ipe_top': 86757.612140
   Time spent: 60% 1x abc (1710 sec), 12% 1x share (354 sec), ...

The count is nine times the planned 50,000 cells and three times the
`size` bar of 150,000. Each unit was then synthesized alone (generic Yosys
cells, `synth -flatten`) to find where the cells went.

==============  =============  ==============
Unit            Cells          Flip-flops
==============  =============  ==============
ipe_lane        34,888         5,420
ipe_leg_best    110,199        14,971
ipe_strat_tx    25,689         4,152
ipe_walker      9,564          1,481
ipe_config      4,222          1,222
ipe_leg_tx      2,228          587
==============  =============  ==============

Diagnosis: the lane carried whole records through its pipeline and computed
candidates for both legs in every evaluation, the implied-in table had two
142-bit read ports besides its candidate ports, and the strategy egress
searched every queue entry for its output. Fix: the lane computes candidates
for one leg per evaluation (a walk for a leg update needs only the other leg's,
a rescan only its own leg's), the table keeps one read port per side and lends
it to broadcasts and status reads, and the egress looks only at queue heads.
Runs R03 and R04 show the result. The plan's estimate of 5,000 cells per lane
does not hold for one evaluation per lane per cycle, so the planned size stays
out of reach, see R04.
