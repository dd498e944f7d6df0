Endpoint slack on record
========================

Each folder holds the tables of one run, written by ``make correlation`` and
copied here, compressed, by ``make record-slack RUN=NN``. They are generated
files. ``make correlation`` and ``make rc-fit`` read every folder here as the
runs on record.

=================== ==========================================================
Table               Contents
=================== ==========================================================
``place.csv.gz``    Setup slack by endpoint after placement repair
``cts.csv.gz``      The same after the clock tree and its repair
``grt.csv.gz``      The same after global routing, on its wire estimate
``final.csv.gz``    The same on the flow's extraction of the final layout
``signoff.csv.gz``  The same on the sign-off command's extraction at the slow
                    corner (maximum RC rules), where the run has one
``nets.csv.gz``     Estimated and extracted R and C of each net over 100 um
``paths.csv.gz``    The worst setup paths after global routing, estimated and
                    extracted
``rc_used.csv.gz``  The layer RC that the run's estimates used
=================== ==========================================================

Slack is at the slow corner in the functional mode. The stage margins take
``signoff.csv.gz`` as the sign-off slack where a run has it, and
``final.csv.gz`` otherwise; ``make signoff-margins`` writes it after a
sign-off run. Paths that start or end at
an SRAM rest on its typical-only timing view and are estimates.
