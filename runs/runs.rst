Runs
====

Each row is a run that reached the stage named. Slack figures are in ps at SS
for setup and at FF for hold. A dash means not measured by that run.

===== ========= ========= =========== ========== ========= ========== ======== ===== =================
Run   RTL       Scripts   Stage       Setup WNS  Setup TNS Hold WNS   Overflow DRC   Std-cell area um2
===== ========= ========= =========== ========== ========= ========== ======== ===== =================
S1    4e7e2e9   740e33a   synthesis   +24.3      0         -17.7      -        -     8,327
S2    4e7e2e9   740e33a   synthesis   -          -         -          -        -     8,191
S3    80d4052   740e33a   synthesis   +91.1      0         -17.7      -        -     8,820
P1    4e7e2e9   earlier   placement   +1.1       0         -2.2       -        -     -
P2    80d4052   740e33a   placement   +3.1       0         -2.3       -        -     8,698
G2    80d4052   4d2f9c7   global rt.  -70.7      -25,395   -2.0       0        -     8,698
P3    80d4052   4d2f9c7   placement   +21.9      0         -2.3       -        -     8,698
===== ========= ========= =========== ========== ========= ========== ======== ===== =================

- S1 and S2: the first synthesis at 16 and at 12 range slots, ideal clocks
  ("First synthesis and the range slot count").
- S3: synthesis after the drain count change ("Drain count update").
- P1, P2, P3: placement before and after that change, and with the placer's
  congestion target and repair margin ("First placement at 1.0 GHz"). P1's scripts
  were not committed in the form that ran it.
- G2: global routing of the P2 placement ("Global route check of the first placement").

Areas are standard cells of the synthesized netlist, without the SRAMs and
before scan. S1 to S3 dropped assertions with ``chformal`` where the
committed script reads the RTL without them, which changes nothing in the
netlist but its cell numbering. S3 was a separate synthesis of the same RTL
as P2's (69,111 cells against 68,333).
