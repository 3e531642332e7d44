######################################
Release 1.0: make signoff of 9bf5f48
######################################

1. Run
======

``make signoff FLOW_THREADS=8 ROUTE_THREADS=13 SIGNOFF_ARGS=--record`` ran
in a clean clone of the repository, with an empty build folder and an empty
HOME (``env -i``). The clone started at cef90bf. Synthesis to detailed
routing ran with its flow inputs. The timing ECO stage stopped three times
(section 3), and each fix changed only flow/iwb/eco/. The clone was brought
to the fix by ``git pull`` and ``make signoff`` was started again. Every
stage keeps the hash of its inputs' content, so the stages up to the route
were taken as they were: their inputs are the same in cef90bf and in the
release commit. The pending list of 9bf5f48 was pulled before the sign-off
step. The release commit adds only this record, the README and the run's
figures to 9bf5f48, so its flow inputs are those of the run.

The table gives the wall time of each stage. The detailed route includes
22 minutes in which its process was held stopped (SIGSTOP), so that a test
of the ECO stage on another database had the memory.

==================  ==========  ===============================================
Stage               Time        Result
==================  ==========  ===============================================
Synthesis           3 min       52,859 cells
Floorplan           2 min       52.0% utilization of the notched core
Placement           12 min      global 6.4 min, repair 2.6, detailed 2.5
Clock tree          11 min      core_clk skew 46.7 ps at SS after routing
Global route        21 min      no overflow, setup +6.8 ps with the margin
Detailed route      120 min     0 violations (98 min without the hold)
Timing ECO          7 min       1 slew and 14 hold Vt swaps, no routing
Final and GDS       7 min       setup +0.7 ps SS, hold +4.2 ps FF
signoff run         15 min      SIGNOFF PASS, 27 checks pass
Project checks      about 8 min scan flush, reset X check, measure, flow
                                checks
==================  ==========  ===============================================

2. Sign-off
===========

``signoff run signoff/iwb.toml --record -j 14`` gave SIGNOFF PASS for iwb
in modes func and shift: 27 checks passed, and lock, frozen, antenna,
rebuilt, levels, faults and record were not applicable. The full summary
is runs/signoff/9bf5f48_summary.txt, and runs/signoff.csv holds the
recorded figures. Some lines of the summary follow.

::

    PASS  slack        39 of 39 items passed, 150 s
    PASS  drc          3 of 3 items passed, 835 s
    PASS  lvs          7 of 7 items passed, 271 s
    PASS  clocks       16 of 16 items passed, 879 s
    PASS  electrical   13 of 13 items passed, 146 s
    PASS  gatesim      24 of 24 items passed, 397 s
    SIGNOFF PASS iwb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table lists the main figures of the run.

================================  ============================================
Figure                            Value
================================  ============================================
Setup slack, SS                   +0.66 ps
Hold slack, FF                    +4.45 ps
Static IR drop                    0.95% VSS, 0.90% VDD (limit 2.5%)
Power, workload at TT             117.45 mW
Port registers about the mean     23.5 ps core_clk, 8.6 ps cfg_clk at SS
Clock pin slew at TT              47.4 ps (limit 60)
DRC                               0 violations on 159 of 792 windows
Outline                           76,187 um2 (goal at most 76,200)
Standard-cell area                8,573.5 um2
================================  ============================================

The lock check was not applicable in the clone: the command compares the
project with a lock folder beside the checkout, which the clone did not
have. The limits themselves are in signoff/iwb.limits.toml, which the run
read.

3. The timing ECO stage
=======================

The routed database had setup +0.7 ps at SS, hold -3.9 ps at FF on SRAM
write-data pins and one pin 4.5 ps over its 320 ps slew limit
(u_ingress/_3749_/A), read on OpenRCX parasitics in a session of its own.

The stage stopped three times before it passed.

* Commit 52e6435 ran the resizer inside the global router's incremental
  mode, which cured the segmentation fault of the earlier run. Its detailed
  route of 593 nets stopped in the second pass with DRT-1231 at
  u_counters/counter[176]/SI. The Tcl error carried only the code, so the
  retry could not read the pin's name.
* Commit 091129d wrote the router's messages to a file for the retry and
  kept a free site beside each new cell. It stopped with STA-0126, since
  set_placement_padding takes timing instances.
* Commit ada0b4f stopped again at the same pin. The retry routed that
  cell's nets again, and the second attempt stopped in its second pass at
  u_slots/iss_dw_len[4]/SI. The third attempt was stopped by hand, since
  each attempt took about 30 minutes.
* Commit e9af619 repairs by threshold-voltage swaps first
  (flow/iwb/eco/vt_repair.tcl). The ASAP7 flavours of a cell share its
  footprint and pins, so a swap keeps every wire. One driver became faster
  for slew and 14 cells on hold paths became slower, where their setup
  slack allowed. Hold rose to +4.2 ps and setup stayed at +0.7 ps, so the
  database passed on without routing. The final stage's extraction and
  sign-off read the same figures.

The cause of DRT-1231 at scan inputs in the incremental route is not
known. The buffer repair that needs routing stays in the stage behind the
swaps, and the DRT-1231 stop stands as a weakness of that path.

4. Project checks
=================

The table lists each check that ``make signoff`` runs after the sign-off
command, with its exit status.

==============================  =====  =======================================
Check                           Exit   Result
==============================  =====  =======================================
Scan flush, final netlist       0      16 of 16 chains, a broken copy fails
Reset X check, final netlist    0      0 unknown in 4 cases
Reset X check, RTL              0      PASS
Flow checks                     0      PASS
measure                         2      see below
==============================  =====  =======================================

``make measure`` failed on two targets, and ``make signoff`` therefore
ended with exit status 2.

* RC correlation: wire delay 0.923 of extraction (within 8%, PASS),
  capacitance of long nets 32.0% within 10% against 90% (FAIL). The row
  stays in signoff/pending with the three calibration attempts
  (runs/rc_attempt_a.rst to runs/rc_attempt_c.rst).
* Stage margins: 203.5 ps from placement to the tree, 818 of the worst
  1,000 over 60 ps; 111.6 ps from the tree to the route, 326 over 30 ps
  (FAIL, runs/measure/stage_margins.txt).

Utilization 52.0% at the floorplan, SLVT share 0.7%, and the clock trees'
offset (cfg_clk less core_clk 0.6 ps SS, 3.5 ps FF) passed. Hold cells at
the global route are 2,574: 1,676 at port inputs, 868 on scan links, 30 on
register paths (runs/measure/hold_cells.txt).

5. Release run
==============

``signoff run signoff/iwb.toml --release -j 10`` on the same build, at
commit 9bf5f48, took 1,324 s and gave SIGNOFF PASS: 28 checks passed, the
record among them (18 of 18 figures against runs/signoff.csv), and lock,
frozen, antenna, rebuilt, levels and faults were not applicable. The
summary is runs/signoff/9bf5f48_release_summary.txt.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS iwb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars of the sign-off command are met. The project's own
targets that stay open (RC capacitance share, stage margins, views check)
are rows of signoff/pending that the command does not judge.

6. Not run or not checked
=========================

* ``make views views-check`` ran on the release database after the
  record above (611 s). The views were written, and the check failed on
  28 of 296 arcs, up to 15.2 ps early, at clock-to-output of outputs with
  long port nets such as scan_out[15] and iommu_treq_valid
  (runs/views/model_check.txt). The row views_check stays in
  signoff/pending; the port buffers at their pins came after the release.
* The DRC deck ran on 159 of the die's 792 windows, as sign-off draws them.
* SRAM timing and power rest on typical-only views and are estimates.
