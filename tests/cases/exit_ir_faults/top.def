DESIGN seafarer_vrf ;
