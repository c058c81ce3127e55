Hand-off set of the clean build
===============================

``make handoff BUILD_COMMIT=99d7972 HANDOFF_CORES=8
RELEASE_PORT=build/signoff/release10_coho_port`` in the clean clone of
``runs/signoff_clean_s13.rst`` at 08:21 to 08:24. The partition's
``--release`` run is named, since the make's own partition run had judged
the bench before its flow-state burst, and the script refused it::

   tb/coho_sch_tb.sv differs from the file that .../release_coho_port/report.json judged
   HANDOFF FAIL: the sign-off runs do not match this build

With the release run it passed::

   pins north: 154 in order
   pins west: 36 in order
   PIN ORDER PASS: 1128 pins placed on their edges in the order of the pin order, 1128 signal pins in the design
   WITHDRAWN PASS: 47 files, none references fakeram_256x128
   HANDOFF PASS: 47 files and MANIFEST.txt in /work/clean/build/handoff

The manifest's head (the build folder is not committed)::

   Coho-SCH hand-off
   
   Written by make handoff at 99d7972 on 2026-12-26T08:24Z, from the build of commit 99d7972.
   coho_port: sign-off run release10_coho_port gave SIGNOFF PASS.
   coho_sch: sign-off run release_coho_sch gave SIGNOFF OPEN.
   The design is not signed off. These views come from the best routed databases.
   Sources are named within the build folder (build/) or the checkout. A commit with + had
   uncommitted changes to the hand-off scripts.

The top's views come from its ``signoff`` run after the slew stage (SIGNOFF
OPEN, mutants only), so this is not a signed-off release. Not run:
``signoff run --release`` on the top.
