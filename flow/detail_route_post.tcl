# Routed database saved ahead of the flow's antenna check
# The check reads every wire of 110,000 nets and can run for a long time on this kit, which has
# no antenna rules, so the routed result is kept whatever it does.
write_db $::env(RESULTS_DIR)/5_2_route.odb
