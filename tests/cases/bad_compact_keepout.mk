# keep-out of the compact derivative one site west of its frozen box
export KEEPOUT_BOX = 54.432 41.850 66.474 54.000
