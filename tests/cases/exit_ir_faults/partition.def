DESIGN vrf_part ;
