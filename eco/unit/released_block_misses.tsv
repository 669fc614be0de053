apb_reset:read	The bridge clears its answer on the APB reset before the slave is reset, so 67 of 260 completed reads return 0 without PSLVERR
apb_reset:refused_write	The same window lets 335 of 1300 completed refused writes end without PSLVERR
