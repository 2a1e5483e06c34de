# rcc_lane changes on the frozen database
