VERSION 5.8 ;
MACRO ccsc_bank
  CLASS BLOCK ;
  SIZE 30.000 BY 30.000 ;
END ccsc_bank
MACRO ccsc_sched
  CLASS BLOCK ;
  SIZE 20.000 BY 20.000 ;
END ccsc_sched
END LIBRARY
