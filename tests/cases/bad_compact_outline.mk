# die of the compact derivative one site wider than its frozen outline
export DIE_AREA = 0 0 150.282 95.85
