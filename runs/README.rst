Runs
====

``runs.csv`` has one row for each flow run that reached a stage: the stage, worst setup slack and total
negative slack at the slow corner, hold slack, global-placement overflow, DRC count where routed, standard-cell
area and cell count. The commit column names the commit whose content the run's inputs equal. Runs marked
``ab8cc44+edits`` were made on flow and constraint edits that were committed later, in 49f0aad, together with the
last of them. The row marked ``12b85a3+rtl`` ran on an earlier form of the registered row select, which the closure RTL
took up in its own form (top-route-5, rtl-closure-1).
The ``.rst`` files are the records of the runs that decided something.

``signoff-function-1.rst`` records the sign-off command's function checks (bench and mutants) on both levels.

``signoff.csv`` holds the figures of the sign-off command's whole runs, written by ``signoff run --record``
from ``make signoff-mac`` and ``make signoff-top``.
