run,database,sha256
tile-14,rip_tile/eco/6_final.odb,9a9ba9f48c71a76d99acddcc837314b1eb46fd044489aaf5c646df8cae3422b1
top-21,rip_top/final/6_final.odb,343dde67a72de97b61e019b52e16bc8d656c56776416a307764ddf0b029754e4
tile-15,rip_tile/eco/6_final.odb,884b64d65d8bd94d343f0dccb184ccf2bdc76bf3b72531c1263cacade1d8d83b
top-22,rip_top/final/6_final.odb,47381a1d22dace5b01e7a8457e456de121d8fef420c7dbb376a5da2a1a9c8dd6
tile-15,rip_tile/change1/6_final.odb,6339eb9ff750593b82f2031cdf95d841f2ee5c11fb1dc298db7f7c41fd2be004
top-22,rip_top/change1/6_final.odb,1de964937628a300e0f02dc0ec164b11359525ae0d614e582f32d5976e99b722
tile-16,rip_tile/final/6_final.odb,db2596d0c89b32703e1a1c69927900cf82b3894782e33b4061a27bb8d1311041
top-23,rip_top/vt/6_final.odb,16faa27aaee8d3178bc9fa5a526d75c5243029ce4dbbb575ef85008bce26a83b
tile-17,rip_tile/final/6_final.odb,889d1f27d8780fdfabbbd1ba33eaf81f41c46400e15e4622a7864ad791807ce1
top-24,rip_top/vt/6_final.odb,2497a9985a0943ddc319d64e714ca1b114b0f9365070b3bc102a76dba66613c2
