# keep-out one site west of the frozen box
export KEEPOUT_BOX = 59.994 45.900 72.090 58.320
