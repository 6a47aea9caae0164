MACRO wcb_partition
  CLASS BLOCK ;
  SIZE 146.34 BY 73.17 ;
END wcb_partition
