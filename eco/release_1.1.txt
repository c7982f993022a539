14_final def 94163867a4978894 final/final.odb
14_final file 3b739a2c7973aa61 final/final.v
