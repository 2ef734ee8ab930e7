# peak memory of each sign-off run in MB (proportional set size of the run's processes): 3_1 measured on its own by the sign-off run of bullhead_rte_compact-eco that recorded its row in runs/signoff.csv; the other four taken as equal to it until make signoff-memory renews this file from a release run
release,peak_mb
1_0,17649
1_1,17649
2_0,17649
3_0,17649
3_1,17649
