stage,wns_slow_ps,wns_fast_ps,tns_slow_ps,tns_fast_ps,hold_slow_ps,hold_fast_ps,overflow,drc,area_um2,level,revision,commit
cts,27.2,153.2,0.0,0.0,18.2,14.9,-,-,6617.6,rau_lane,a,e2cfe79
cts,27.3,154.1,0.0,0.0,38.6,10.3,-,-,1479.5,rau_prefix,a,e2cfe79
global_route,27.3,148.8,0.0,0.0,42.3,15.1,0,-,1510.0,rau_prefix,a,e2cfe79
global_route,23.6,162.2,0.0,0.0,26.1,15.0,0,-,6680.8,rau_lane,a,e2cfe79
detail_route,32.8,153.5,0.0,0.0,40.0,12.2,0,0,1510.0,rau_prefix,a,e2cfe79
final,32.8,153.5,0.0,0.0,40.0,12.2,0,0,1510.0,rau_prefix,a,e2cfe79
detail_route,28.5,169.8,0.0,0.0,15.3,8.3,0,0,6680.8,rau_lane,a,e2cfe79
final,28.5,169.8,0.0,0.0,15.3,8.3,0,0,6680.8,rau_lane,a,e2cfe79
cts,23.7,148.8,0.0,0.0,36.8,10.4,-,-,1488.7,rau_prefix,a,76f20b5
global_route,32.1,151.6,0.0,0.0,42.8,15.4,1,-,1523.5,rau_prefix,a,76f20b5
cts,17.4,146.8,0.0,0.0,18.2,15.0,-,-,6621.2,rau_lane,a,76f20b5
detail_route,40.3,157.9,0.0,0.0,39.6,12.6,0,0,1523.5,rau_prefix,a,76f20b5
final,40.3,157.9,0.0,0.0,39.6,12.6,0,0,1523.5,rau_prefix,a,76f20b5
global_route,22.9,159.0,0.0,0.0,22.2,15.0,1,-,6697.3,rau_lane,a,76f20b5
detail_route,30.8,169.1,0.0,0.0,12.5,6.7,0,0,6697.3,rau_lane,a,76f20b5
final,30.8,169.1,0.0,0.0,12.5,6.7,0,0,6697.3,rau_lane,a,76f20b5
cts,31.3,148.5,0.0,0.0,32.9,10.6,-,-,1494.5,rau_prefix,b,9bd01e4
global_route,36.4,158.4,0.0,0.0,43.7,15.2,26,-,1529.7,rau_prefix,b,9bd01e4
detail_route,49.2,165.3,0.0,0.0,40.2,11.7,0,0,1529.7,rau_prefix,b,9bd01e4
final,49.2,165.3,0.0,0.0,40.2,11.7,0,0,1529.7,rau_prefix,b,9bd01e4
cts,-15.1,152.1,-101.3,0.0,17.4,10.0,-,-,3149.5,rau,a,bffc811
global_route,-46.1,144.9,-601.5,0.0,27.2,10.9,0,-,3578.0,rau,a,bffc811
detail_route,-16.9,158.8,-203.2,0.0,25.0,8.0,0,0,3578.0,rau,a,bffc811
final,-16.9,158.8,-203.2,0.0,25.0,8.0,0,0,3578.0,rau,a,bffc811
cts,23.7,148.8,0.0,0.0,36.8,10.4,-,-,1488.7,rau_prefix,a,e7c030b
global_route,32.1,151.6,0.0,0.0,42.8,15.4,1,-,1523.5,rau_prefix,a,e7c030b
detail_route,40.3,157.9,0.0,0.0,39.6,12.6,0,0,1523.5,rau_prefix,a,e7c030b
final,40.3,157.9,0.0,0.0,39.6,12.6,0,0,1523.5,rau_prefix,a,e7c030b
cts,17.4,146.8,0.0,0.0,18.2,15.0,-,-,6621.2,rau_lane,a,e7c030b
global_route,22.9,159.0,0.0,0.0,22.2,15.0,1,-,6697.3,rau_lane,a,e7c030b
cts,31.3,148.5,0.0,0.0,32.9,10.6,-,-,1494.5,rau_prefix,b,e7c030b
global_route,36.4,158.4,0.0,0.0,43.7,15.2,26,-,1529.7,rau_prefix,b,e7c030b
detail_route,30.8,169.1,0.0,0.0,12.5,6.7,0,0,6697.3,rau_lane,a,e7c030b
detail_route,49.2,165.3,0.0,0.0,40.2,11.7,0,0,1529.7,rau_prefix,b,e7c030b
final,30.8,169.1,0.0,0.0,12.5,6.7,0,0,6697.3,rau_lane,a,e7c030b
final,49.2,165.3,0.0,0.0,40.2,11.7,0,0,1529.7,rau_prefix,b,e7c030b
cts,-9.8,155.9,-44.0,0.0,13.0,10.1,-,-,3233.2,rau,a,1c42099
global_route,0.4,170.2,0.0,0.0,16.2,8.2,0,-,3886.8,rau,a,1c42099
detail_route,-29.0,188.2,-126.9,0.0,-1.0,-27.7,0,0,3886.8,rau,a,1c42099
final,-29.0,188.2,-126.9,0.0,-1.0,-27.7,0,0,3886.8,rau,a,1c42099
detail_route,-16.1,179.9,-16.1,0.0,23.9,4.8,0,0,4254.4,rau,a,1c42099
final,-16.1,179.9,-16.1,0.0,23.9,4.8,0,0,4254.4,rau,a,1c42099
cts,2.3,153.0,0.0,0.0,29.0,10.0,-,-,3088.1,rau,b,1c42099
global_route,-13.0,143.2,-121.7,0.0,28.3,10.5,0,-,3579.7,rau,b,adb9785
detail_route,0.8,172.2,0.0,0.0,20.9,5.1,0,0,3657.9,rau,b,adb9785
final,0.8,172.2,0.0,0.0,20.9,5.1,0,0,3657.9,rau,b,adb9785
detail_route,40.3,157.9,0.0,0.0,39.6,12.6,-,0,1523.5,rau_prefix,a,df2cc79
final,40.3,157.9,0.0,0.0,39.6,12.6,-,0,1523.5,rau_prefix,a,df2cc79
detail_route,30.8,169.1,0.0,0.0,12.5,6.7,-,0,6697.3,rau_lane,a,df2cc79
final,30.8,169.1,0.0,0.0,12.5,6.7,-,0,6697.3,rau_lane,a,df2cc79
detail_route,49.2,165.3,0.0,0.0,40.2,11.7,-,0,1529.7,rau_prefix,b,df2cc79
final,49.2,165.3,0.0,0.0,40.2,11.7,-,0,1529.7,rau_prefix,b,df2cc79
cts,28.4,140.7,0.0,0.0,28.5,8.5,-,-,1468.9,rau_prefix,a,a54548c
global_route,32.4,149.3,0.0,0.0,37.5,15.1,2,-,1510.5,rau_prefix,a,a54548c
detail_route,40.8,156.1,0.0,0.0,32.4,13.5,-,0,1510.5,rau_prefix,a,a54548c
final,40.8,156.1,0.0,0.0,32.4,13.5,-,0,1510.5,rau_prefix,a,a54548c
cts,31.1,165.0,0.0,0.0,21.7,14.8,-,-,6606.4,rau_lane,a,a54548c
global_route,18.0,163.0,0.0,0.0,31.7,15.0,1,-,6646.4,rau_lane,a,a54548c
detail_route,23.5,169.2,0.0,0.0,19.2,10.4,-,0,6646.4,rau_lane,a,a54548c
final,23.5,169.2,0.0,0.0,19.2,10.4,-,0,6646.4,rau_lane,a,a54548c
cts,36.2,147.4,0.0,0.0,35.4,9.1,-,-,1489.9,rau_prefix,b,7353686
global_route,11.7,138.4,0.0,0.0,41.1,15.3,121,-,1524.6,rau_prefix,b,7353686
detail_route,40.9,154.7,0.0,0.0,38.1,8.5,-,0,1524.6,rau_prefix,b,7353686
final,40.9,154.7,0.0,0.0,38.1,8.5,-,0,1524.6,rau_prefix,b,7353686
cts,9.8,131.6,0.0,0.0,24.2,-2.6,-,-,1483.6,rau_prefix,a,bf4cb52
cts,36.2,147.4,0.0,0.0,35.4,9.1,-,-,1489.9,rau_prefix,b,bf4cb52
global_route,14.6,146.8,0.0,0.0,34.8,15.0,2,-,1551.5,rau_prefix,a,bf4cb52
global_route,11.7,138.4,0.0,0.0,41.1,15.3,121,-,1524.6,rau_prefix,b,bf4cb52
detail_route,1.3,144.1,0.0,0.0,29.7,10.5,-,0,1551.5,rau_prefix,a,bf4cb52
final,1.3,144.1,0.0,0.0,29.7,10.5,-,0,1551.5,rau_prefix,a,bf4cb52
cts,26.0,195.1,0.0,0.0,16.7,10.0,-,-,3099.9,rau,a,d367595
global_route,5.5,161.4,0.0,0.0,-1.2,-25.5,0,-,3436.2,rau,a,d367595
cts,16.3,139.3,0.0,0.0,39.4,5.5,-,-,1465.6,rau_prefix,a,fdc2921
global_route,37.9,149.6,0.0,0.0,43.5,15.0,0,-,1494.6,rau_prefix,a,fdc2921
detail_route,40.9,154.9,0.0,0.0,26.5,11.6,-,0,1494.6,rau_prefix,a,fdc2921
final,40.9,154.9,0.0,0.0,26.5,11.6,-,0,1494.6,rau_prefix,a,fdc2921
cts,36.2,147.4,0.0,0.0,35.4,9.1,-,-,1489.9,rau_prefix,b,fdc2921
global_route,11.7,138.4,0.0,0.0,41.1,15.3,121,-,1524.6,rau_prefix,b,fdc2921
detail_route,40.9,154.7,0.0,0.0,38.1,8.5,-,0,1524.6,rau_prefix,b,fdc2921
final,40.9,154.7,0.0,0.0,38.1,8.5,-,0,1524.6,rau_prefix,b,fdc2921
detail_route,10.4,199.3,0.0,0.0,22.0,5.3,0,0,3476.3,rau,a,d367595
final,10.4,199.3,0.0,0.0,22.0,-4.4,0,0,3476.3,rau,a,77a30ab
cts,-135.1,156.4,-135.1,0.0,22.9,10.0,-,-,3442.4,rau,a,77a30ab
global_route,-105.5,166.7,-120.0,0.0,22.3,9.5,0,-,3894.4,rau,a,77a30ab
cts,37.0,189.6,0.0,0.0,18.6,10.0,-,-,3135.7,rau,a,ce768db
global_route,17.3,178.3,0.0,0.0,23.5,-2.5,0,-,4112.1,rau,a,ce768db
detail_route,11.9,189.1,0.0,0.0,23.9,7.2,0,0,4263.8,rau,a,968db94
final,11.9,189.1,0.0,0.0,23.9,7.2,0,0,4263.8,rau,a,968db94
cts,52.7,193.8,0.0,0.0,18.6,10.0,-,-,3058.9,rau,b,968db94
global_route,35.2,197.9,0.0,0.0,17.9,10.0,0,-,3651.4,rau,b,968db94
detail_route,9.2,196.8,0.0,0.0,27.4,5.8,0,0,3822.7,rau,b,968db94
final,9.2,196.8,0.0,0.0,27.4,5.8,0,0,3822.7,rau,b,c7ec0a1
cts,12.4,175.5,0.0,0.0,18.8,10.0,-,-,3229.3,rau,a,e669939
global_route,21.1,185.0,0.0,0.0,19.9,10.7,0,-,3672.1,rau,a,e669939
detail_route,12.9,191.1,0.0,0.0,30.8,12.1,0,0,3966.9,rau,a,e669939
final,12.9,191.1,0.0,0.0,30.8,12.1,0,0,3966.9,rau,a,e669939
cts,7.7,187.3,0.0,0.0,27.6,10.0,-,-,3278.0,rau,b,30bb44d
cts,9.6,182.8,0.0,0.0,16.8,9.7,-,-,3119.2,rau,b,06f15c9
cts,4.9,180.4,0.0,0.0,19.6,10.0,-,-,3237.6,rau,b,02bceff
cts,52.7,193.8,0.0,0.0,18.6,10.0,-,-,3058.9,rau,b,5f665e1
global_route,44.9,190.6,0.0,0.0,17.9,10.1,0,-,3496.9,rau,b,5f665e1
detail_route,34.5,184.3,0.0,0.0,33.1,12.1,0,0,3766.8,rau,b,5f665e1
final,34.5,184.3,0.0,0.0,33.1,12.1,0,0,3766.8,rau,b,5f665e1
cts,37.0,189.6,0.0,0.0,18.6,10.0,-,-,3135.7,rau,a,d4a8b3e
global_route,34.1,187.6,0.0,0.0,23.3,10.5,0,-,3643.7,rau,a,d4a8b3e
detail_route,10.6,191.3,0.0,0.0,26.7,12.0,0,0,3918.1,rau,a,d4a8b3e
final,10.6,191.3,0.0,0.0,26.7,12.0,0,0,3918.1,rau,a,d4a8b3e
cts,28.2,190.0,0.0,0.0,19.5,10.0,-,-,3197.5,rau,b,de23854
global_route,-207.1,78.1,-977.3,0.0,7.0,1.1,0,-,3354.2,rau,b,8c4ae0a
detail_route,-25.6,142.7,-39.7,0.0,27.1,12.2,0,0,3738.8,rau,b,8c4ae0a
final,-25.6,142.7,-39.7,0.0,27.1,12.2,0,0,3738.8,rau,b,8c4ae0a
cts,28.2,190.0,0.0,0.0,19.5,8.3,-,-,3197.4,rau,b,8c4ae0a
global_route,-309.2,1.0,-1825.4,0.0,20.1,5.4,0,-,3699.2,rau,b,8c4ae0a
detail_route,9.8,173.2,0.0,0.0,30.9,10.7,0,0,3893.4,rau,b,8c4ae0a
final,9.8,173.2,0.0,0.0,30.9,10.7,0,0,3893.4,rau,b,8c4ae0a
cts,26.6,189.9,0.0,0.0,22.3,10.0,-,-,3266.4,rau,a,5a6b8f0
global_route,27.5,175.6,0.0,0.0,17.7,10.1,0,-,3853.9,rau,a,5a6b8f0
detail_route,10.2,192.6,0.0,0.0,27.5,12.1,0,0,4065.7,rau,a,5a6b8f0
final,10.2,192.6,0.0,0.0,27.5,12.1,0,0,4065.7,rau,a,5a6b8f0
final,9.8,173.2,0.0,0.0,30.9,10.7,0,0,3893.4,rau,b,5a6b8f0
cts,3.9,173.5,0.0,0.0,21.5,3.8,-,-,3196.2,rau,b,5fe0e40
global_route,-223.4,88.3,-1650.1,0.0,27.1,8.6,0,-,3619.1,rau,b,5fe0e40
detail_route,10.5,177.5,0.0,0.0,29.9,12.1,0,0,3650.4,rau,b,5fe0e40
final,10.5,177.5,0.0,0.0,29.9,12.1,0,0,3650.4,rau,b,5fe0e40
cts,31.1,165.0,0.0,0.0,21.7,14.8,-,-,6606.4,rau_lane,a,3591e57
global_route,18.0,163.0,0.0,0.0,31.7,15.0,1,-,6646.4,rau_lane,a,3591e57
detail_route,23.5,169.2,0.0,0.0,19.2,10.4,-,0,6646.4,rau_lane,a,3591e57
final,23.5,169.2,0.0,0.0,19.2,10.4,-,0,6646.4,rau_lane,a,3591e57
cts,16.3,139.3,0.0,0.0,39.4,5.5,-,-,1465.6,rau_prefix,a,3591e57
global_route,37.9,149.6,0.0,0.0,43.5,15.0,0,-,1494.6,rau_prefix,a,3591e57
detail_route,40.9,154.9,0.0,0.0,26.5,11.6,-,0,1494.6,rau_prefix,a,3591e57
final,40.9,154.9,0.0,0.0,26.5,11.6,-,0,1494.6,rau_prefix,a,3591e57
cts,36.2,147.4,0.0,0.0,35.4,9.1,-,-,1489.9,rau_prefix,b,3591e57
global_route,11.7,138.4,0.0,0.0,41.1,15.3,121,-,1524.6,rau_prefix,b,3591e57
detail_route,40.9,154.7,0.0,0.0,38.1,8.5,-,0,1524.6,rau_prefix,b,3591e57
final,40.9,154.7,0.0,0.0,38.1,8.5,-,0,1524.6,rau_prefix,b,3591e57
cts,4.5,174.6,0.0,0.0,11.8,10.0,-,-,3193.0,rau,a,3591e57
global_route,0.7,175.9,0.0,0.0,21.1,9.6,0,-,3877.8,rau,a,3591e57
detail_route,29.6,171.8,0.0,0.0,32.6,17.1,0,0,3975.4,rau,a,3591e57
trim,15.9,188.1,0.0,0.0,19.4,17.1,0,0,4010.4,rau,a,3591e57
final,15.9,188.1,0.0,0.0,19.4,17.1,0,0,4010.4,rau,a,3591e57
cts,16.0,183.3,0.0,0.0,20.9,10.0,-,-,3066.5,rau,b,3591e57
global_route,36.1,189.9,0.0,0.0,22.3,10.6,0,-,3425.8,rau,b,3591e57
detail_route,30.3,188.5,0.0,0.0,32.7,16.9,0,0,3549.2,rau,b,3591e57
trim,8.6,186.0,0.0,0.0,35.3,16.9,0,0,3562.0,rau,b,3591e57
final,8.6,186.0,0.0,0.0,35.3,16.9,0,0,3562.0,rau,b,3591e57
cts,31.1,165.0,0.0,0.0,21.7,14.8,-,-,6606.4,rau_lane,a,a7d121c
global_route,18.0,163.0,0.0,0.0,31.7,15.0,1,-,6646.4,rau_lane,a,a7d121c
detail_route,23.5,169.2,0.0,0.0,19.2,10.4,-,0,6646.4,rau_lane,a,a7d121c
final,23.5,169.2,0.0,0.0,19.2,10.4,-,0,6646.4,rau_lane,a,a7d121c
cts,16.3,139.3,0.0,0.0,39.4,5.5,-,-,1465.6,rau_prefix,a,a7d121c
global_route,37.9,149.6,0.0,0.0,43.5,15.0,0,-,1494.6,rau_prefix,a,a7d121c
detail_route,40.9,154.9,0.0,0.0,26.5,11.6,-,0,1494.6,rau_prefix,a,a7d121c
final,40.9,154.9,0.0,0.0,26.5,11.6,-,0,1494.6,rau_prefix,a,a7d121c
cts,36.2,147.4,0.0,0.0,35.4,9.1,-,-,1489.9,rau_prefix,b,a7d121c
global_route,11.7,138.4,0.0,0.0,41.1,15.3,121,-,1524.6,rau_prefix,b,a7d121c
detail_route,40.9,154.7,0.0,0.0,38.1,8.5,-,0,1524.6,rau_prefix,b,a7d121c
final,40.9,154.7,0.0,0.0,38.1,8.5,-,0,1524.6,rau_prefix,b,a7d121c
cts,4.5,174.6,0.0,0.0,11.8,10.0,-,-,3193.0,rau,a,a7d121c
global_route,0.7,175.9,0.0,0.0,21.1,9.6,0,-,3877.8,rau,a,a7d121c
detail_route,29.6,171.8,0.0,0.0,32.6,17.1,0,0,3975.4,rau,a,a7d121c
trim,17.4,191.7,0.0,0.0,29.4,14.5,0,0,4010.7,rau,a,a7d121c
final,17.4,191.7,0.0,0.0,29.4,14.5,0,0,4010.7,rau,a,a7d121c
cts,16.0,183.3,0.0,0.0,20.9,10.0,-,-,3066.5,rau,b,a7d121c
global_route,36.1,189.9,0.0,0.0,22.3,10.6,0,-,3425.8,rau,b,a7d121c
detail_route,30.3,188.5,0.0,0.0,32.7,16.9,0,0,3549.2,rau,b,a7d121c
trim,2.7,170.7,0.0,0.0,37.1,17.1,0,0,3608.4,rau,b,a7d121c
final,2.7,170.7,0.0,0.0,37.1,17.1,0,0,3608.4,rau,b,a7d121c
cts,31.1,155.5,0.0,0.0,-13.5,-15.8,-,-,6459.1,rau_lane,a,51edb5b
global_route,20.8,163.2,0.0,0.0,24.7,9.3,1,-,6479.5,rau_lane,a,51edb5b
detail_route,24.6,171.4,0.0,0.0,10.4,7.1,-,0,6479.5,rau_lane,a,51edb5b
final,24.6,171.4,0.0,0.0,10.4,7.1,-,0,6479.5,rau_lane,a,51edb5b
cts,43.2,155.0,0.0,0.0,4.8,-10.9,-,-,1404.5,rau_prefix,a,51edb5b
global_route,53.9,162.0,0.0,0.0,40.8,11.8,0,-,1474.6,rau_prefix,a,51edb5b
detail_route,55.3,172.7,0.0,0.0,27.1,8.5,-,0,1474.6,rau_prefix,a,51edb5b
final,55.3,172.7,0.0,0.0,27.1,8.5,-,0,1474.6,rau_prefix,a,51edb5b
cts,42.1,161.3,0.0,0.0,-4.9,-12.7,-,-,1403.6,rau_prefix,b,51edb5b
global_route,41.7,156.1,0.0,0.0,31.3,5.2,26,-,1471.2,rau_prefix,b,51edb5b
detail_route,55.9,171.0,0.0,0.0,33.8,11.8,-,0,1476.1,rau_prefix,b,51edb5b
final,55.9,171.0,0.0,0.0,33.8,11.8,-,0,1476.1,rau_prefix,b,51edb5b
cts,43.6,180.5,0.0,0.0,-39.7,-38.6,-,-,2920.5,rau,a,51edb5b
global_route,39.9,176.8,0.0,0.0,15.4,1.2,0,-,3475.3,rau,a,51edb5b
detail_route,15.9,169.2,0.0,0.0,27.9,17.1,0,0,3724.6,rau,a,51edb5b
trim,12.4,192.6,0.0,0.0,3.9,5.9,0,0,3721.6,rau,a,51edb5b
final,12.4,192.6,0.0,0.0,3.9,5.9,0,0,3721.6,rau,a,51edb5b
cts,30.2,181.5,0.0,0.0,-35.8,-29.0,-,-,2922.7,rau,b,51edb5b
global_route,27.6,186.4,0.0,0.0,13.4,0.1,0,-,3348.6,rau,b,51edb5b
detail_route,24.5,170.6,0.0,0.0,40.9,17.0,0,0,3535.8,rau,b,51edb5b
trim,1.2,185.3,0.0,0.0,28.9,17.0,0,0,3640.2,rau,b,51edb5b
final,1.2,185.3,0.0,0.0,28.9,17.0,0,0,3640.2,rau,b,51edb5b
cts,21.3,159.5,0.0,0.0,-26.2,-26.6,-,-,6431.8,rau_lane,a,1f4fe43
global_route,21.7,162.7,0.0,0.0,25.3,9.1,0,-,6517.4,rau_lane,a,1f4fe43
detail_route,28.5,162.9,0.0,0.0,24.4,7.5,-,0,6517.4,rau_lane,a,1f4fe43
final,28.5,162.9,0.0,0.0,24.4,7.5,-,0,6517.4,rau_lane,a,1f4fe43
cts,31.2,144.8,0.0,0.0,17.8,-5.8,-,-,1398.8,rau_prefix,a,1f4fe43
global_route,30.6,147.6,0.0,0.0,40.2,12.3,0,-,1440.6,rau_prefix,a,1f4fe43
detail_route,44.6,160.5,0.0,0.0,31.8,7.3,-,0,1440.6,rau_prefix,a,1f4fe43
final,44.6,160.5,0.0,0.0,31.8,7.3,-,0,1440.6,rau_prefix,a,1f4fe43
cts,41.2,166.4,0.0,0.0,4.2,-12.8,-,-,1414.6,rau_prefix,b,1f4fe43
global_route,28.2,151.6,0.0,0.0,29.2,4.1,11,-,1490.0,rau_prefix,b,1f4fe43
detail_route,49.7,167.4,0.0,0.0,37.5,14.3,-,0,1501.9,rau_prefix,b,1f4fe43
final,49.7,167.4,0.0,0.0,37.5,14.3,-,0,1501.9,rau_prefix,b,1f4fe43
cts,48.9,175.8,0.0,0.0,-46.9,-30.1,-,-,2980.7,rau,a,1f4fe43
global_route,24.3,192.1,0.0,0.0,22.6,5.8,0,-,3714.4,rau,a,1f4fe43
detail_route,19.8,179.8,0.0,0.0,41.1,17.1,0,0,3931.1,rau,a,1f4fe43
trim,15.8,194.4,0.0,0.0,29.5,5.7,0,0,3929.4,rau,a,1f4fe43
final,15.8,194.4,0.0,0.0,29.5,5.7,0,0,3929.4,rau,a,1f4fe43
cts,43.1,191.0,0.0,0.0,-54.4,-35.0,-,-,2941.3,rau,b,1f4fe43
global_route,33.4,187.5,0.0,0.0,11.0,6.7,0,-,3410.3,rau,b,1f4fe43
detail_route,19.3,180.5,0.0,0.0,40.2,16.2,0,0,3551.4,rau,b,1f4fe43
trim,13.5,197.4,0.0,0.0,37.8,17.0,0,0,3563.1,rau,b,1f4fe43
final,13.5,197.4,0.0,0.0,37.8,17.0,0,0,3563.1,rau,b,1f4fe43
cts,21.3,159.5,0.0,0.0,-26.2,-26.6,-,-,6431.8,rau_lane,a,4e5a780
global_route,21.7,162.7,0.0,0.0,25.3,9.1,0,-,6517.4,rau_lane,a,4e5a780
detail_route,28.5,162.9,0.0,0.0,24.4,7.5,-,0,6517.4,rau_lane,a,4e5a780
final,28.5,162.9,0.0,0.0,24.4,7.5,-,0,6517.4,rau_lane,a,4e5a780
cts,31.2,144.8,0.0,0.0,17.8,-5.8,-,-,1398.8,rau_prefix,a,4e5a780
global_route,30.6,147.6,0.0,0.0,40.2,12.3,0,-,1440.6,rau_prefix,a,4e5a780
detail_route,44.6,160.5,0.0,0.0,31.8,7.3,-,0,1440.6,rau_prefix,a,4e5a780
final,44.6,160.5,0.0,0.0,31.8,7.3,-,0,1440.6,rau_prefix,a,4e5a780
cts,41.2,166.4,0.0,0.0,4.2,-12.8,-,-,1414.6,rau_prefix,b,4e5a780
global_route,28.2,151.6,0.0,0.0,29.2,4.1,11,-,1490.0,rau_prefix,b,4e5a780
detail_route,49.7,167.4,0.0,0.0,37.5,14.3,-,0,1501.9,rau_prefix,b,4e5a780
final,49.7,167.4,0.0,0.0,37.5,14.3,-,0,1501.9,rau_prefix,b,4e5a780
cts,48.9,175.8,0.0,0.0,-46.9,-30.1,-,-,2980.7,rau,a,4e5a780
global_route,24.3,192.1,0.0,0.0,22.6,5.8,0,-,3714.4,rau,a,4e5a780
detail_route,19.8,179.8,0.0,0.0,41.1,17.1,0,0,3931.1,rau,a,4e5a780
trim,11.8,194.3,0.0,0.0,38.0,17.1,0,0,4017.8,rau,a,4e5a780
final,11.8,194.3,0.0,0.0,38.0,17.1,0,0,4017.8,rau,a,4e5a780
cts,43.1,191.0,0.0,0.0,-54.4,-35.0,-,-,2941.3,rau,b,4e5a780
global_route,33.4,187.5,0.0,0.0,11.0,6.7,0,-,3410.3,rau,b,4e5a780
detail_route,19.3,180.5,0.0,0.0,40.2,16.2,0,0,3551.4,rau,b,4e5a780
trim,12.6,197.7,0.0,0.0,1.9,2.5,0,0,3552.7,rau,b,4e5a780
final,12.6,197.7,0.0,0.0,1.9,2.5,0,0,3552.7,rau,b,4e5a780
cts,21.3,159.5,0.0,0.0,-26.2,-26.6,-,-,6431.8,rau_lane,a,3fca9e9
global_route,21.7,162.7,0.0,0.0,25.3,9.1,0,-,6517.4,rau_lane,a,3fca9e9
detail_route,28.5,162.9,0.0,0.0,24.4,7.5,-,0,6517.4,rau_lane,a,3fca9e9
final,28.5,162.9,0.0,0.0,24.4,7.5,-,0,6517.4,rau_lane,a,3fca9e9
cts,31.2,144.8,0.0,0.0,17.8,-5.8,-,-,1398.8,rau_prefix,a,3fca9e9
global_route,30.6,147.6,0.0,0.0,40.2,12.3,0,-,1440.6,rau_prefix,a,3fca9e9
detail_route,44.6,160.5,0.0,0.0,31.8,7.3,-,0,1440.6,rau_prefix,a,3fca9e9
final,44.6,160.5,0.0,0.0,31.8,7.3,-,0,1440.6,rau_prefix,a,3fca9e9
cts,41.2,166.4,0.0,0.0,4.2,-12.8,-,-,1414.6,rau_prefix,b,3fca9e9
global_route,28.2,151.6,0.0,0.0,29.2,4.1,11,-,1490.0,rau_prefix,b,3fca9e9
detail_route,49.7,167.4,0.0,0.0,37.5,14.3,-,0,1501.9,rau_prefix,b,3fca9e9
final,49.7,167.4,0.0,0.0,37.5,14.3,-,0,1501.9,rau_prefix,b,3fca9e9
eco,2.2,195.1,0.0,0.0,5.6,-17.1,0,0,4078.6,rau,a,3fca9e9
eco_routed,2.2,195.1,0.0,0.0,5.6,-17.1,0,0,4078.6,rau,a,3fca9e9
eco_repair,11.9,195.1,0.0,0.0,42.1,17.1,0,0,4082.2,rau,a,3fca9e9
final,11.9,195.1,0.0,0.0,42.1,17.1,0,0,4082.2,rau,a,3fca9e9
eco,-111.3,193.9,-1497.4,0.0,1.9,-6.2,0,0,3603.3,rau,b,3fca9e9
eco_routed,-111.3,193.9,-1497.4,0.0,1.9,-6.2,0,0,3603.3,rau,b,3fca9e9
eco_repair,8.1,193.9,0.0,0.0,1.9,2.9,0,0,3612.1,rau,b,3fca9e9
final,8.1,193.9,0.0,0.0,1.9,2.9,0,0,3612.1,rau,b,3fca9e9
cts,21.3,159.5,0.0,0.0,-26.2,-26.6,-,-,6431.8,rau_lane,a,8e48781
global_route,21.7,162.7,0.0,0.0,25.3,9.1,0,-,6517.4,rau_lane,a,8e48781
detail_route,28.5,162.9,0.0,0.0,24.4,7.5,-,0,6517.4,rau_lane,a,8e48781
final,28.5,162.9,0.0,0.0,24.4,7.5,-,0,6517.4,rau_lane,a,8e48781
cts,31.2,144.8,0.0,0.0,17.8,-5.8,-,-,1398.8,rau_prefix,a,8e48781
global_route,30.6,147.6,0.0,0.0,40.2,12.3,0,-,1440.6,rau_prefix,a,8e48781
detail_route,44.6,160.5,0.0,0.0,31.8,7.3,-,0,1440.6,rau_prefix,a,8e48781
final,44.6,160.5,0.0,0.0,31.8,7.3,-,0,1440.6,rau_prefix,a,8e48781
cts,41.2,166.4,0.0,0.0,4.2,-12.8,-,-,1414.6,rau_prefix,b,8e48781
global_route,28.2,151.6,0.0,0.0,29.2,4.1,11,-,1490.0,rau_prefix,b,8e48781
detail_route,49.7,167.4,0.0,0.0,37.5,14.3,-,0,1501.9,rau_prefix,b,8e48781
final,49.7,167.4,0.0,0.0,37.5,14.3,-,0,1501.9,rau_prefix,b,8e48781
eco,10.6,195.8,0.0,0.0,14.0,-15.1,0,0,4081.4,rau,a,8e48781
eco_routed,10.6,195.8,0.0,0.0,14.0,-15.1,0,0,4081.4,rau,a,8e48781
eco_repair,15.2,197.7,0.0,0.0,35.7,17.1,0,0,4083.8,rau,a,8e48781
final,15.2,197.7,0.0,0.0,35.7,17.1,0,0,4083.8,rau,a,8e48781
eco,13.5,199.9,0.0,0.0,1.9,2.7,0,0,3614.1,rau,b,8e48781
eco_routed,13.5,199.9,0.0,0.0,1.9,2.7,0,0,3614.1,rau,b,8e48781
eco_repair,13.5,199.9,0.0,0.0,1.9,2.7,0,0,3614.3,rau,b,8e48781
final,13.5,199.9,0.0,0.0,1.9,2.7,0,0,3614.3,rau,b,8e48781
eco,6.7,195.2,0.0,0.0,20.7,-13.7,0,0,4080.1,rau,a,2961813
eco_routed,6.7,195.2,0.0,0.0,20.7,-13.7,0,0,4080.1,rau,a,2961813
eco_repair,14.6,195.0,0.0,0.0,34.6,17.1,0,0,4082.4,rau,a,2961813
final,14.6,195.0,0.0,0.0,34.6,17.1,0,0,4082.4,rau,a,2961813
eco,13.9,199.6,0.0,0.0,1.9,2.3,0,0,3611.3,rau,b,2961813
eco_routed,13.9,199.6,0.0,0.0,1.9,2.3,0,0,3611.3,rau,b,2961813
eco_repair,13.9,199.6,0.0,0.0,1.9,2.3,0,0,3611.3,rau,b,2961813
final,13.9,199.6,0.0,0.0,1.9,2.3,0,0,3611.3,rau,b,2961813
