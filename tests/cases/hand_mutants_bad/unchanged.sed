# changes no line of the file
s/^no such line$/changed/
