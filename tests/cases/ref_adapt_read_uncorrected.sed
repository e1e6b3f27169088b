s/landing(index[01], taken[01], delta_index[01], delta[01])/19'd0/g
