VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seafarer_vrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 526752 174960 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 520364 531 ) ( 520364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 510364 531 ) ( 510364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 500364 531 ) ( 500364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 490364 531 ) ( 490364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 480364 531 ) ( 480364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 470364 531 ) ( 470364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 460364 531 ) ( 460364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 450364 531 ) ( 450364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 440364 531 ) ( 440364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 430364 531 ) ( 430364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 420364 531 ) ( 420364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 410364 531 ) ( 410364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 400364 531 ) ( 400364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 390364 531 ) ( 390364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 380364 531 ) ( 380364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 370364 531 ) ( 370364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 360364 531 ) ( 360364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 350364 531 ) ( 350364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 340364 531 ) ( 340364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 330364 531 ) ( 330364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 320364 531 ) ( 320364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 310364 531 ) ( 310364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 300364 531 ) ( 300364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 290364 531 ) ( 290364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 280364 531 ) ( 280364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 270364 531 ) ( 270364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 260364 531 ) ( 260364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 250364 531 ) ( 250364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 240364 531 ) ( 240364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 230364 531 ) ( 230364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 220364 531 ) ( 220364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 210364 531 ) ( 210364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 200364 531 ) ( 200364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 190364 531 ) ( 190364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 180364 531 ) ( 180364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 170364 531 ) ( 170364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 160364 531 ) ( 160364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 150364 531 ) ( 150364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 140364 531 ) ( 140364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 130364 531 ) ( 130364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 120364 531 ) ( 120364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 110364 531 ) ( 110364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 100364 531 ) ( 100364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 90364 531 ) ( 90364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 80364 531 ) ( 80364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 70364 531 ) ( 70364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 60364 531 ) ( 60364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 50364 531 ) ( 50364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 40364 531 ) ( 40364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 30364 531 ) ( 30364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 20364 531 ) ( 20364 174429 )
  + USE POWER ;
- VSS ( * VSS ) + ROUTED M9 1600 + SHAPE STRIPE ( 525364 531 ) ( 525364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 515364 531 ) ( 515364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 505364 531 ) ( 505364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 495364 531 ) ( 495364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 485364 531 ) ( 485364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 475364 531 ) ( 475364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 465364 531 ) ( 465364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 455364 531 ) ( 455364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 445364 531 ) ( 445364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 435364 531 ) ( 435364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 425364 531 ) ( 425364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 415364 531 ) ( 415364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 405364 531 ) ( 405364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 395364 531 ) ( 395364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 385364 531 ) ( 385364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 375364 531 ) ( 375364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 365364 531 ) ( 365364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 355364 531 ) ( 355364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 345364 531 ) ( 345364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 335364 531 ) ( 335364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 325364 531 ) ( 325364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 315364 531 ) ( 315364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 305364 531 ) ( 305364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 295364 531 ) ( 295364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 285364 531 ) ( 285364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 275364 531 ) ( 275364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 265364 531 ) ( 265364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 255364 531 ) ( 255364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 245364 531 ) ( 245364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 235364 531 ) ( 235364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 225364 531 ) ( 225364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 215364 531 ) ( 215364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 205364 531 ) ( 205364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 195364 531 ) ( 195364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 185364 531 ) ( 185364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 175364 531 ) ( 175364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 165364 531 ) ( 165364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 155364 531 ) ( 155364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 145364 531 ) ( 145364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 135364 531 ) ( 135364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 125364 531 ) ( 125364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 115364 531 ) ( 115364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 105364 531 ) ( 105364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 95364 531 ) ( 95364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 85364 531 ) ( 85364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 75364 531 ) ( 75364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 65364 531 ) ( 65364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 55364 531 ) ( 55364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 45364 531 ) ( 45364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 35364 531 ) ( 35364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 25364 531 ) ( 25364 174429 )
    NEW M9 1600 + SHAPE STRIPE ( 15364 531 ) ( 15364 174429 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
