group	register	setup_ps	hold_ps
into	u_xbar.select[1]$_SDFF_PP0_	120.00	-3.50
from	u_xbar.select[1]$_SDFF_PP0_	200.00	14.00
