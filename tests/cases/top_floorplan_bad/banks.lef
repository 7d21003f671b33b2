# ============================================================================
# banks.lef  Bank outline for the bad top floorplan case
# ============================================================================
VERSION 5.8 ;
MACRO cgs_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 155.088 BY 95.04 ;
END cgs_bank
END LIBRARY
