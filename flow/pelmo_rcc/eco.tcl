# pelmo_rcc changes on the frozen database
