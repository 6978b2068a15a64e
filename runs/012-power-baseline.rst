.. ---------------------------------------------------------------------------
.. 012-power-baseline.rst : where the power of release 1.1 goes
.. ---------------------------------------------------------------------------

=====================================
Power breakdown of release 1.1
=====================================

1 Run
=====

The block draws 75.28 mW on the workload, against the 60 mW goal. This
record splits that figure by unit, by group and by register bank before any
change is made. All figures come from the release 1.1 sign-off run (run
011). They are at the typical corner (1.20 V, 25 C), with the activity of
every pin taken from the gate-level simulation of the testbench's workload
run, 930 us long.

``make power-breakdown`` ran once on that run's sign-off folder
(``POWER_DIR``), with a build folder of its own and the two fields of
section 4 in ``POWER_FIELDS``::

    --field 'Slot ring' 'u_lane\[\d\]\.u_lane\.ring\[\d\]' 0 382
    --field 'Ring dump field' 'u_lane\[\d\]\.u_lane\.ring\[\d\]' 0 112

The timer loads the final layout, its typical parasitics, the port loads
and the activity file, and writes the power of every leaf instance. Its
table equals the sign-off run's byte for byte. It then sets every
non-clock pin of each flop and clock gate to zero transition density, with
its duty kept, and writes the power that is left. That is the clock-pin
part, and the rest of a flop's dynamic power is its data part. The sum
check of the run gives::

    sum check: instances 75.2783 mW, units 75.2783 mW (difference -0.000000 mW), groups 75.2783 mW (difference -0.000000 mW)
    sum check: report 75.2783 mW, difference -0.000000 mW
    report groups: clock 25.807 mW, sequential 46.322 mW; here with leakage: clock network 25.807 mW, flops 46.322 mW

2 Where the power goes
======================

Power by unit is given below, in mW. A clock buffer at the top level is
given to a unit when every clock pin below it lies in that unit, and to
the shared clock network otherwise. Synthesized logic at the top level is
given to the unit of the registers, SRAMs and logic cells that it feeds,
when they lie in one unit. Leakage is a column of its own, and the other
columns are dynamic power.

.. table:: Power by unit (mW)

   ====================== ===== ============= ========== ============= ============= ====== ======= ====== =======
   Unit                   Flops Clock network Clock pins Register data Combinational Macros Leakage  Total   Share
   ====================== ===== ============= ========== ============= ============= ====== ======= ====== =======
   Lane 0                  1768         4.473      5.823         4.292         0.725  0.000   0.002 15.316  20.3 %
   Lane 1                  1768         4.469      5.816         4.523         0.709  0.000   0.002 15.519  20.6 %
   Lane 2                  1768         7.947      5.948         4.300         0.771  0.000   0.002 18.967  25.2 %
   Window search            725         0.838      1.614         0.441         0.304  0.000   0.001  3.198   4.2 %
   Capture                  672         0.413      3.678         0.129         0.117  0.000   0.001  4.338   5.8 %
   Loop update             1602         1.326      5.163         0.118         0.179  0.000   0.002  6.789   9.0 %
   Measurement              357         0.388      1.817         0.071         0.041  0.000   0.000  2.318   3.1 %
   Registers and AHB        467         0.210      2.519         0.023         0.041  0.000   0.001  2.794   3.7 %
   SRAM macros                -         0.000      0.000         0.000         0.000  0.099   0.001  0.100   0.1 %
   Clock network (shared)     -         5.740      0.000         0.000         0.000  0.000   0.000  5.740   7.6 %
   Top level and other        6         0.000      0.041         0.000         0.158  0.000   0.000  0.199   0.3 %
   Total                   9133        25.805     32.418        13.897         3.046  0.099   0.013 75.278 100.0 %
   ====================== ===== ============= ========== ============= ============= ====== ======= ====== =======

Power by group is given below. The clock network holds the buffers and
inverters of both clock trees and the five clock gates. A flop's clock-pin
power is the internal power of its own clock pin. The charge of that pin's
capacitance is part of the driving buffer's switching power, so it counts
in the clock network.

.. table:: Power by group

   ======================= ====== =======
   Group                       mW   Share
   ======================= ====== =======
   Clock network           25.805  34.3 %
   Clock pins of registers 32.418  43.1 %
   Register data           13.897  18.5 %
   Combinational            3.046   4.0 %
   Macros                   0.099   0.1 %
   Leakage                  0.013   0.0 %
   Total                   75.278 100.0 %
   ======================= ====== =======

Clock pins are counted below by clock and by the gate above them, through
any buffers. Open is the gated clock's transition density against that of
``clk_core``.

.. table:: Clock pins by gate

   ======== ============================ ===== ===== ====== ==== =======
   Clock                            Gate Flops Gates Macros Pins    Open
   ======== ============================ ===== ===== ====== ==== =======
   clk_core                      ungated  2973     5     11 2989 100.0 %
   clk_core u_lane[0].u_lane.u_cg.u_cell  1532     0      0 1532  62.3 %
   clk_core u_lane[1].u_lane.u_cg.u_cell  1532     0      0 1532  62.3 %
   clk_core u_lane[2].u_lane.u_cg.u_cell  1532     0      0 1532  62.3 %
   clk_core           u_loop.u_cg.u_cell   756     0      0  756  16.0 %
   clk_core         u_search.u_cg.u_cell   599     0      0  599  28.7 %
   hclk                          ungated   209     0      2  211 100.0 %
   clk_core                          all  8924     5     11 8940
   hclk                              all   209     0      2  211
   ======== ============================ ===== ===== ====== ==== =======

3 Register banks
================

The 20 largest register banks are listed below, with the bit index
stripped from the RTL name. The tree share is the clock network's power,
each buffer's and gate's power shared evenly by the clock pins below it.
Data includes the flops' leakage.

.. table:: Largest register banks (mW)

   ============================ ===== ========== ===== ===== ========== ========= =====
   Bank                         Flops Clock pins  Data   Own Tree share With tree Share
   ============================ ===== ========== ===== ===== ========== ========= =====
   ``u_lane[2].u_lane.ring[0]``   383      1.189 1.093 2.282      1.973     4.255 5.7 %
   ``u_lane[2].u_lane.ring[3]``   383      1.188 1.025 2.214      1.957     4.171 5.5 %
   ``u_lane[2].u_lane.ring[2]``   383      1.189 1.025 2.214      1.937     4.151 5.5 %
   ``u_lane[2].u_lane.ring[1]``   383      1.189 1.023 2.212      1.938     4.149 5.5 %
   ``u_lane[1].u_lane.ring[0]``   383      1.157 1.153 2.310      1.103     3.413 4.5 %
   ``u_lane[0].u_lane.ring[0]``   383      1.163 1.104 2.267      1.097     3.364 4.5 %
   ``u_lane[1].u_lane.ring[3]``   383      1.161 1.086 2.247      1.102     3.349 4.4 %
   ``u_lane[1].u_lane.ring[2]``   383      1.157 1.084 2.241      1.101     3.342 4.4 %
   ``u_lane[1].u_lane.ring[1]``   383      1.155 1.075 2.230      1.101     3.331 4.4 %
   ``u_lane[0].u_lane.ring[3]``   383      1.169 1.037 2.206      1.096     3.303 4.4 %
   ``u_lane[0].u_lane.ring[1]``   383      1.149 1.027 2.176      1.094     3.270 4.3 %
   ``u_lane[0].u_lane.ring[2]``   383      1.148 1.016 2.164      1.094     3.259 4.3 %
   ``u_loop.record``              241      1.223 0.007 1.231      0.577     1.808 2.4 %
   ``u_regs.staging``             128      0.771 0.003 0.774      0.300     1.074 1.4 %
   ``u_loop.pred_din``            128      0.771 0.000 0.772      0.295     1.067 1.4 %
   ``u_lane[1].u_lane.dump``      113      0.534 0.059 0.593      0.348     0.941 1.2 %
   ``u_lane[0].u_lane.dump``      113      0.538 0.055 0.593      0.339     0.932 1.2 %
   ``u_lane[2].u_lane.dump``      113      0.541 0.070 0.611      0.315     0.925 1.2 %
   ``u_loop.pred_word``           112      0.604 0.003 0.606      0.275     0.881 1.2 %
   ``u_capture.search_job``        84      0.458 0.007 0.464      0.189     0.654 0.9 %
   ============================ ===== ========== ===== ===== ========== ========= =====

The twelve slot registers of the three lane rings come first, and take
43.4 mW together. The ring of lane 2 has a tree share of 7.8 mW, against
4.4 mW in each of the other lanes. Its gated tree has 455 buffers, 385 of
them leaf buffers with about four flops each, while the trees of lanes 0
and 1 have 227 and 230 buffers with 192 leaf buffers of eight flops.

The 2,973 flops on the ungated ``clk_core`` tree take 23.9 mW with their
tree share, 16.1 mW of it at their clock pins, while their data part is
0.6 mW. After the rings they are the largest consumer.

4 The slot ring
===============

In the release 1.1 RTL each lane holds its four channel slots in a ring
(``ring``, four slots of 383 bits) on the gated clock of ``u_cg``. The
ring was expected to turn one step in every cycle, so that about 4,600
flops, half of the ``clk_core`` sinks, load in every cycle, the 113-bit
dump field among them. The figures below confirm it for the time that the
ring's gate is open, which is 62.3 % of the run.

The ring holds 4,596 flops, 51.4 % of the 8,940 ``clk_core`` clock pins
(8,924 flops, 5 clock gates and 11 SRAM clock pins). Each lane's gate
enable makes two transitions in the whole run (2,152 per second) at a duty
of 0.623. The gate therefore opens once and closes once, and stays open
for 579 us of the 930 us run in one stretch. Its gated clock carries
62.3 % of the edges of ``clk_core``. While the gate is open, the ring
turns in every cycle. Its flops change their output on 42 % of their clock
edges, so the state that they shift is far from constant. The dump field
(bits 112 to 0 of each slot) turns with the rest and changes on 43 % of
its edges, although a slot writes it only at a dump boundary.

The ring and its dump field are given below. Own power is the flops' own,
and the tree share is as in section 3.

.. table:: Selected fields (mW)

   =============== ===== ====== ========== ========= ======== ================ ======== ==========
   Field           Flops    Own Tree share With tree Of total Of clock network Of flops Q per edge
   =============== ===== ====== ========== ========= ======== ================ ======== ==========
   Slot ring        4596 26.762     16.593    43.355   57.6 %           64.3 %   57.8 %      0.417
   Ring dump field  1356  7.932      4.938    12.869   17.1 %           19.1 %   17.1 %      0.433
   =============== ===== ====== ========== ========= ======== ================ ======== ==========

The ring takes 43.4 mW, 57.6 % of the block's power. Its tree share is
64.3 % of the clock network, and its own power 57.8 % of all flops'
power. The dump field alone takes 12.9 mW (17.1 % of the total, 19.1 % of
the clock network, 17.1 % of the flops' power). The figures average over
the whole run, which includes 351 us with the ring's gate closed.

5 Check of the method
=====================

The clock-pin part was worked by hand for one ring flop,
``u_lane[0].u_lane.ring[2][100]`` (``sg13g2_sdfrbpq_1``), whose full power
is 5.087 uW. Its clock pin sees 1.745e8 transitions per second, with
slews of 23.6 and 22.9 ps. The Liberty tables of the clock pin were read
at those slews and averaged over rise and fall, and each state-dependent
table was weighted by the probability of its condition from the duties of
D, Q, SCD, SCE and RESET_B. With SCE at zero, three tables remain, at
weights 0.276, 0.225 and 0.0001 (0.0110, 0.0107 and 0.0102 pJ). The timer
also adds the table without a condition (0.0109 pJ) at full weight. The
sum, 0.0164 pJ for each transition, gives 2.856 uW, as in the script's
output, so the data part is 2.230 uW and leakage 0.7 nW. The same
computation over all 9,133 flops gives the script's 32.418 mW within a
relative 4e-7.

6 Not checked
=============

Only the typical corner was measured, as the power goal asks. The SRAM
figures rest on the kit's typical SRAM model, so they are estimates. The
split of a flop's power into clock pin and data follows the timer's
reading of the flop's Liberty, as section 5 shows, and was not compared
with any other model.
