s/(reg_ack)/(reg_ack_cut)/
