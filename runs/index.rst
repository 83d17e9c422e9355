====
Runs
====

Each row is a run that decided something. The commit is the one whose RTL,
constraints and flow scripts the run used. Slack is at ss 1.60 V 100 C unless a
note says otherwise, with 5% OCV and 0.4 ns setup uncertainty. A record of each
run follows the table.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

.. toctree::
   :maxdepth: 1

   r01_first_synthesis
   r02_first_placement
   r03_estimator_split
   r04_first_routed
