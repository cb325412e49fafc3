# the arm table's clock gates lose their reset term
s/((table_write & table_arm == 3'(k)) | rst)/(table_write \& table_arm == 3'(k))/
