# a spare budget below the share that the spares take
export SPARE_AREA_PCT = 0.4
