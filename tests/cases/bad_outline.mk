# die 0.054 um wider than the frozen outline
export DIE_AREA = 0 0 164.214 104.22
